Clock tree options on the run-6 placement
=========================================

Run 6 missed the 2.7 ns insertion cap on ``clk_trl`` by 0.6 ns (3.32 ns,
late arrivals, ``scripts/clock_report.sh``). We rebuilt the tree on the
run-6 placed database (``3_place.odb``) with one option changed at a time,
each in a single-threaded OpenROAD session with placement parasitics, slow
corner, ``func``, and no timing repair.

The expanded clock path of a ``u_pkt`` register in the stock run shows where
the time goes::

   0.292    0.292 ^ clk_trl (in)                        pin leg, 0.156 pF
   0.236    0.529 ^ clkbuf_0_clk_trl/X (sg13g2_buf_16)
   0.106    0.635 ^ clkbuf_1_0__f_clk_trl/X (sg13g2_buf_16)
   0.351    0.986 ^ u_ctl_trl.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.448    1.434 ^ u_ctl_trl.u_mux.u_cell/X (sg13g2_mux2_2)
   0.201    1.634 ^ delaybuf_58_clk_trl/X (sg13g2_buf_16)   three delay buffers
   ...
   0.128    3.240 ^ clkbuf_leaf_179_clk_trl_root_regs/X (sg13g2_buf_16)

The tree builder reports ``CTS-0036 inserted 89 delay buffers`` for
``clk_trl`` and 35 for ``clk_fe``. They lift the ungated registers to the
latency of the branches behind the units' own clock gates.

.. list-table::
   :header-rows: 1

   * - option
     - ``u_pkt`` register arrival (ns)
     - worst SRAM read slack (ns)
     - delay buffers
     - ``clk_trl`` skew (ns)
   * - stock (run 6 settings)
     - 3.234
     - -0.736
     - 124
     - 0.26
   * - ``-delay_buffer_derate 0`` or ``0.1``
     - 3.234
     - -0.736, -0.084
     - 124
     - not measured
   * - ``-sink_clustering_levels 2``
     - 3.233
     - -0.736
     - 124
     - not measured
   * - ``-no_insertion_delay``
     - 2.725
     - +0.717
     - none
     - 1.19 (insertion 3.70 behind the gates)
   * - repeaters every 400 um
     - 2.998
     - -0.043
     - 118
     - 0.42 (insertion 3.24)
   * - ``-no_insertion_delay``, 400 um
     - 2.393
     - +0.737
     - none
     - not measured
   * - the same, controllers moved to the south edge
     - 2.767
     - +0.737
     - none
     - not measured

Findings:

- Without the delay buffers the ungated registers arrive 0.5 ns earlier,
  but the gated branches keep their latency, so skew rises to 1.19 ns and
  the worst insertion to 3.70 ns. The delay buffers are the cost of the gated
  branches, not of the SRAMs.
- The derate and clustering-level options changed nothing here.
- Moving the controllers next to their pins made the trunk 0.37 ns slower
  than the pin leg, so the controllers stay at the centroid of their sinks.
- Repeaters every 400 um take 0.09 ns off ``clk_trl`` (3.32 to 3.24 ns
  late) and 0.07 ns off ``clk_fe`` (2.63 to 2.56 ns, now within the cap) at
  the same skew, and became the flow setting.

The units' clock gates (158 ``sg13g2_slgcp_1`` cells driving 6,295
registers, up to 316 each behind ``u_bmu.u_p2_gate``) are where the latest
registers sit: with ``-no_insertion_delay`` the ``u_bmu.p2_*`` registers
arrive at 3.70 ns. A trial script split every gate into copies of at most
eight registers each, placed among them (667 copies, and 277 buffers on
the enable nets from ``repair_design``):

.. list-table::
   :header-rows: 1

   * - gates split, repeaters every 400 um
     - ``u_pkt`` register (ns)
     - latest register (ns)
     - SRAM clock pins (ns)
   * - with delay buffers (133)
     - 2.915
     - 3.13 (the controller's own flops, balanced up to the tree)
     - 2.83 to 2.99
   * - ``-no_insertion_delay``
     - not read
     - 2.89 (``u_bmu.bank``, gated)
     - 2.18 to 2.33

Splitting takes 0.08 ns off the balanced tree, too little for its 944 extra
cells, so the script was not kept. Even unbalanced, a gated register sits
0.5 ns behind an ungated one (the gate cell and its weak drive), and the
legs ahead of the tree (pin 0.29 ns, two buffers on the raw clock 0.34 ns,
gate and mux 0.80 ns) take 1.43 ns of the 2.7 ns. Closing R8 needs those legs
shortened as well: a strong buffer at the clock pin, the controller's gate
and mux sized up or replaced by a stronger cell, and gated branches fed from
an earlier tap of the tree.

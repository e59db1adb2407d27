Add-compare-select setup after routing (run 6) and run 10
=========================================================

Run 6 missed setup by 2.27 ns on ``u_acs.read_metric`` to ``u_acs.write_metric``
after routing, where placement had read it near zero. We timed the same 160
endpoints on run 6's databases stage by stage, ``func``, slow corner,
propagated clocks (``report_checks -to u_acs.write_metric*/D``):

.. list-table::
   :header-rows: 1

   * - run 6 stage
     - parasitics
     - worst slack (ns)
     - failing endpoints
   * - ``4_cts.odb``, after the tree and its repair
     - placement
     - -0.37
     - 9 of 160
   * - ``5_1_grt.odb``, no repair at global route
     - global route
     - -1.22
     - 39 of 160
   * - ``6_final.odb``
     - extracted (sign-off SPEF)
     - -2.27
     - 50 of 160

The routed worst path (``read_metric[150]`` to ``write_metric[110]``) spends
8.3 ns between the launch and the capture flop. Its largest steps are weak
cells on long wires, all sized when the placer's estimates were short::

   0.107 pF  0.788 ns  u_acs.read_metric[150]/Q (sg13g2_sdfrbpq_1)
   0.093 pF  1.069 ns  _136244_/Y (sg13g2_xnor2_1)
   0.107 pF  1.385 ns  _136292_/Y (sg13g2_o21ai_1)
   0.142 pF  0.731 ns  fanout6353/X (sg13g2_buf_1)
   0.083 pF  0.654 ns  _136567_/Y (sg13g2_nand2_1), into write_metric[110]/D

The logic of the path sits in a window of about 200 x 130 um and crosses it
several times, and the read register sits there rather than at its macro
pin, so the SRAM output net carried up to 88.7 fF (the ``electrical`` miss).
The launch clock is 0.30 ns later than the capture clock because the read
register's gated branch is deeper than the write register's.

Cause: the flow never saw real wires before extraction. Global placement was
not timing-driven, no repair ran on global-route parasitics, and the one
cycle held both the pins-to-array and the array-to-pins legs.

Fixes:

- RTL (1ce30a2): each transport leg gets a cycle of its own
  (``read_metric`` at the pins, ``array_metric`` and ``write_metric`` beside
  the array, ``store_data`` at the pins), so the add-compare-select cycle
  holds only the array.
- Flow: ``GPL_TIMING_DRIVEN = 1``; repair on global-route parasitics (the
  flow's incremental repair, no longer skipped); ``flow/sram_registers.tcl``
  moves every register that takes an SRAM output, or alone drives an SRAM
  input, to its pin after global placement (224 registers in run 10).

Run 10 is the frozen RTL of run 9 (15f260d, before the transport stages)
with these flow changes, synthesis and floorplan reused from run 9, eight
threads. The same 160 endpoints:

.. list-table::
   :header-rows: 1

   * - run 10 stage
     - parasitics
     - worst slack (ns)
     - failing endpoints
   * - ``4_cts.odb``
     - placement
     - +0.20
     - 0
   * - ``5_1_grt.odb``, after repair at global route
     - global route
     - +0.29
     - 0

Global routing had no overflow. Worst slack per clock on run 10's
``5_1_grt.odb`` with global-route parasitics (``func``):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_fe``
     - ``clk_trl``
     - ``hclk``
     - ``clk_smp``
   * - slow, setup
     - +0.097
     - +0.057
     - +1.807
     - +10.584
   * - slow, hold
     - +0.203
     - +0.080
     - +0.357
     - +0.376
   * - fast, hold
     - +0.063
     - +0.061
     - +0.096
     - +0.079

In the test modes the same database missed hold on the outputs in ``shift``
(-0.31 ns, ``hrdata`` and ``pkt_ctx`` against ``scan_clk``) and in
``capture`` from ``test_trl_pulses`` into ``u_ctl_trl.remaining``
(-0.63 ns). The second is a crossing from ``scan_clk`` to the raw radio
clock that had a ``set_max_delay`` bound but no hold exception, unlike every
other crossing in the mode; ``capture.sdc`` and ``shift.sdc`` now give it
``set_false_path -hold`` as well.

Costs: timing-driven placement took 8 minutes (79,841 um2 of virtual repair
area at its peak), and the global-route stage 26 minutes, of which pin access
was 11.5 and the repair 6.

Not checked: run 10 was not routed in detail, since its RTL is not the
final one.

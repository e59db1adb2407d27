Clock roots on run 9's placement
================================

The clock roots of the fast domains were rebuilt so that every register and
SRAM clock pin sits exactly one leaf driver below a plain buffer tree:

- Ungated registers are grouped in clusters of eight under a ``sg13g2_buf_4``
  leaf buffer, with a ``sg13g2_buf_2`` ahead of it.
- Gated registers are grouped the same way, and each group gets its own copy
  of the unit's ``sg13g2_slgcp_1``, which drives one ``sg13g2_buf_4`` placed
  beside it. The ``sg13g2_buf_2`` of an ungated leaf stands in for that gate,
  so both kinds of leaf arrive within about 0.05 ns of each other.
- Each SRAM clock pin has a ``sg13g2_buf_4`` of its own with no stand-in, so
  the macros are clocked slightly ahead of the registers.
- The controllers and static muxes sit at the centre of their sinks' bounding
  box, where the tree builder starts the tree, with the radio clock pin below
  on the south edge. The pin legs and the ``scan_clk`` trunk from the
  north-west test pins are ``sg13g2_buf_16`` repeater chains, every 600 um.
- The controllers' own five flops hang on a ``sg13g2_buf_2`` beside the
  controller, off the tree.

``flow/clock_tree.tcl`` builds all of this before the tree (``PRE_CTS_TCL``).
The copies of a gate share one ``sg13g2_buf_4`` on the enable, and
``repair_design`` then keeps the enable and test enable nets within the
fanout limit. The
tree builder is given only the four root nets (``-clk_nets``), so it leaves
the legs, the trunk and the leaf nets alone. ``flow/clock_roots.tcl`` places
the controllers, muxes and reset synchronizers at the same box centres during
global placement.

Cause
-----

Run 9 missed the 2.7 ns cap on ``clk_trl`` by 0.65 ns after the tree. The
expanded path of the latest register (func, slow, placement parasitics)::

   0.306  clkbuf_0_clk_trl/A                    pin leg
   0.656  u_ctl_trl.u_gate.u_cell/CLK           two tree buffers on the raw clock
   1.039  u_ctl_trl.u_mux.u_cell/A0             gate, 350 um from the mux
   1.471  u_ctl_trl.u_mux.u_cell/X
   2.016  clkbuf_regs_3_clk_trl/A               four delay buffers
   3.210  clkbuf_leaf_350_clk_trl_root_regs/A   register tree
   3.346  u_trl2h.u_fifo.mem[12][24]$_DFFE_PP_/CLK

The tree builder puts the unit gates in its macro tree and builds a tree of
two levels below every gate, even one of eight registers. It then balances
the ungated registers up to those branches (``CTS-0036 inserted 94 delay
buffers`` on ``clk_trl``, 32 on ``clk_fe``), and balances the controller's
own flops up to the whole tree as well, to 3.24 ns. It also drags the mux of
each controller to the centre of the tree, which left the weak gate driving a
350 um wire.

The first leaf trial (t1) let each gate copy drive its eight registers
directly. ``sg13g2_slgcp_1`` drove them in 0.55 to 0.59 ns with a 0.58 to
0.64 ns slew, against 0.19 ns for a leaf buffer, and skew rose to 0.65 ns.
A copy driving one buffer takes 0.15 ns, so that became the leaf.

Results
-------

Latest sink of ``clk_trl`` in ns, slow corner, placement parasitics,
``scripts/clock_report.sh`` and an expanded path:

.. list-table::
   :header-rows: 1

   * - path part
     - run 9, func
     - t7, func
     - run 9, shift
     - t7, shift
   * - pin to gate (pin leg and buffers)
     - 0.656
     - 0.477
     - 0.976 (``scan_clk`` to mux)
     - 0.857 (``scan_clk`` to mux)
   * - gate
     - 0.383
     - 0.150
     -
     -
   * - mux
     - 0.432
     - 0.220
     - 0.313
     - 0.203
   * - delay buffers
     - 0.545
     - 0
     - 0.546
     - 0
   * - tree to the leaf driver
     - 1.194
     - 1.146
     - 1.193
     - 1.147
   * - leaf
     - 0.136
     - 0.437
     - 0.136
     - 0.436
   * - insertion
     - 3.346
     - 2.429
     - 3.164
     - 2.643

Insertion and skew in ns for every mode at the tree, against 2.7 ns and a skew
of 0.5 ns (``clk_fe``, ``clk_trl``) or 0.8 ns:

.. list-table::
   :header-rows: 1

   * - clock root
     - mode
     - run 9 slow
     - t7 slow
     - t7 fast
     - t7 skew slow / fast
   * - ``clk_trl_root``
     - func, capture
     - 3.345
     - 2.429
     - 1.236
     - 0.418 / 0.274
   * - ``clk_trl_root``
     - shift
     - 3.164
     - 2.643
     - 1.437
     - 0.418 / 0.274
   * - ``clk_fe_root``
     - func, capture
     - 2.567
     - 2.151
     - 1.094
     - 0.375 / 0.267
   * - ``clk_fe_root``
     - shift
     - 2.878
     - 2.525
     - 1.402
     - 0.375 / 0.267
   * - ``clk_smp_root``
     - shift, capture
     - 2.288
     - 2.163
     - 1.322
     - 0.435 / 0.314
   * - ``hclk_root``
     - shift, capture
     - 2.056
     - 2.173
     - 1.278
     - 0.242 / 0.162
   * - controller flops
     - every mode
     - 3.240
     - 0.625
     - 0.324
     -

The report gives ``0 misses, 0 figures not measured`` for t7. The SRAM clock
pins are the earliest sinks of ``clk_trl`` (2.011 ns in func against 2.429
for the latest register). The tree builder inserted no delay buffers.

The trials, all on run 9's ``3_place.odb``:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``clk_trl`` func / shift
     - ``clk_trl`` skew
   * - t1
     - gate copies drive eight registers, ``-clk_nets``
     - 2.623 / 2.993
     - 0.653
   * - t2
     - a copy drives one buffer, roots moved, legs and trunk
     - 2.447 / 2.647
     - 0.506
   * - t3
     - ``sg13g2_buf_2`` ahead of each ungated leaf
     - 2.466 / 2.666
     - 0.408
   * - t4
     - t3 with tree repeaters every 600 um
     - 2.441 / 2.642
     - 0.472
   * - t6
     - t3, SRAM pins on their own buffers, ``repair_design`` on the enables
     - 2.429 / 2.643
     - 0.418
   * - t7
     - t6, one enable buffer for the copies of each gate
     - 2.429 / 2.643
     - 0.418

In t6 ``repair_timing`` stopped at -0.451 ns on a gating check. The copies of
``u_acq.g_back[3].u_coded_gate`` hung on the ``sg13g2_nor2_1`` that had
driven one gate, now 158 fF at a 2.0 ns slew, which is legal for the library
and so left alone by ``repair_design``. The enable buffer of t7 removed it.

Setup and hold slack in ns after ``repair_timing`` (the flow's post-tree step,
``-setup_margin 0.02 -hold_margin 0.06``), one corner loaded per session,
placement parasitics. Run 9 is its ``4_cts.odb`` measured the same way:

.. list-table::
   :header-rows: 1

   * - check
     - run 9
     - t7
   * - func slow setup, ``clk_trl`` / ``clk_fe``
     - -0.054 / 0.030
     - -0.059 / 0.054
   * - func slow setup TNS
     - -0.474
     - -0.685
   * - func fast hold, worst clock (``clk_trl`` / ``clk_smp``)
     - 0.044
     - 0.006
   * - shift fast hold, ``scan_clk``
     - -0.199 (TNS -10.69)
     - 0.060
   * - capture fast hold, ``scan_clk`` / removal
     - -0.024 / -0.053
     - -0.010 / 0.039

Test-mode paths
---------------

Run 6's sign-off found four test-mode misses. With the new roots, at the tree
and with placement parasitics:

- Shift setup from ``u_ctl_fe.remaining[0]`` to its own gate, -0.562 ns in
  run 6. There the flop was clocked at 2.606 ns through 21 delay buffers while
  the gate was clocked at 0.551 ns, and its output drove 197 fF at a slew of
  1.01 ns towards the gate that the tree builder had moved. Now both are
  clocked from the pin leg (flop 0.493 ns, gate 0.338 ns) and the path is
  +3.666 ns (t6, before repair). The enable stays combinational.
- Output hold on ``pkt_data`` in shift, -0.197 ns. The budget counts from the
  mean ``scan_clk`` arrival, which the large ``clk_fe`` and ``clk_trl`` trees
  set (1.057 ns, fast), and the ``hclk`` registers were clocked at 0.651 ns.
  The ``scan_clk`` chain to the ``hclk`` root is now the longest leg, so those
  registers arrive at 1.07 ns against a mean of 1.22 ns. The worst output
  hold in shift is +0.08 ns (``hrdata[26]``, t6 after repair), which is thin.
- Removal of ``trl_rst_n`` in shift, -0.031 ns. The synchronizer in
  ``u_trl2h`` was clocked 0.20 ns after the mean arrival that the reset input
  counts from. The worst removal in shift at the fast corner is now +0.123 ns
  (``smp_rst_n`` at ``u_rst_smp``, t6 after repair).
- Recovery from ``u_rst_fe`` in func, -0.079 ns. The synchronizer was clocked
  at 2.355 ns on the register tree, the capturing register at 1.96 ns less a
  period behind a gate, and the reset reached it through eight ``sg13g2_buf_1``
  stages. With one tree depth for all registers the worst recovery in func at
  the slow corner is +1.042 ns after repair (t7). The synchronizers now go to
  the centre of their domains as well.

Not checked
-----------

- Input hold of the sample bus in capture at the fast corner misses by
  0.010 ns (``smp_i[6]`` at ``u_smp.bus_i[6]``). In capture the input counts
  from the mean arrival over the ``clk_smp`` and ``hclk`` registers, and those
  port registers sit at the late end of the ``clk_smp`` tree. The flow repairs
  hold against the flow constraints only, which time the bus on ``clk_smp``.

- All figures are at the tree with placement parasitics. Nothing was routed
  or extracted, and signoff was not run.
- The controllers' glue logic stays where run 9 placed it, so a scratch
  script moved it beside the controllers before the tree, as a new global
  placement with ``flow/clock_roots.tcl`` would. The reset synchronizer
  placement was not tried.
- The equivalence check and the scan flush were not run on a netlist with
  gate copies.

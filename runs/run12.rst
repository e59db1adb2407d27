Run 12: the frozen RTL routed
=============================

Run 12 is the frozen RTL (aacb0de) with the flow of 780f353, which widens the
path-metric band from 110 to 160 um, built by ``make signoff`` from a clean
clone at eight threads. Detailed routing stopped in its hook on the first
try, and the run was resumed at detailed routing on 345e6a8, whose only flow
change is that hook (``flow/decap.tcl``). Every stage before it is the same on
both commits.

Band congestion
---------------

Run 11 overflowed at the west mouth of the band, where every read and write
bit of ``u_pm1`` and ``u_pm2`` passes to and from the add-compare-select
array. Its congestion report named the transport nets in every tile
(x 1,350 to 1,404 um, y 1,350 to 1,476 um)::

   violation type: Horizontal congestion
     srcs: ... net:u_acs.array_metric\[132\] net:u_acs.read_metric\[104\] ...
     comment: capacity:22 usage:23 overflow:1

We counted the nets through the mouth (about 270) against the horizontal
tracks that the derated Metal3 and Metal5 give (about three per micron) and
widened the band to 160 um (``flow/floorplan.tcl``, derived in the
specification's floorplan section). The outline is unchanged.

A global route of the global placement alone, before the tree, took 9 s and
left 21 crossings of overflow, every one in a tile of zero capacity inside
``g_dec[1]`` where an unlegalized cell still sat. None was at the band.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (110 um band)
     - run 12 (160 um band)
   * - overflow after global routing
     - 112 (85 tiles at the band's mouth)
     - 0
   * - Metal2 / Metal3 usage
     - 52.1% / 52.5%
     - 55.3% / 51.7%
   * - wirelength
     - 5,590,735 um
     - 5,494,089 um
   * - incremental route after repair
     - GRT-0232 after 94 minutes
     - passed

Clock tree and repair
---------------------

The hook built 1,707 leaf buffers and 690 gate copies, as in run 11. Repair
after the tree stopped at -0.515 ns on the flow SDC, at the enable of the
gate copies of ``u_corr.g_history[1]``, and inserted 529 hold buffers (hold
+0.06 ns). The same database timed with the ``func`` constraints reads
+0.037 ns on ``clk_fe`` (at those copies) and +0.258 ns on ``clk_trl``, so
the flow's miss comes from the free ``scan_en`` and ``test_mode`` of the flow
SDC. Repair on global-route parasitics then ended at +0.025 ns setup (8
buffers, 5 resizes) and +0.06 ns hold (50 buffers), with no overflow after
the incremental route.

Decap before detailed routing
-----------------------------

The first detailed route stopped in its hook::

   [ERROR DPL-0002] Could not fill gap of 1 sites (0.48x3.78 um) at (911.52, 11.34) um

``filler_placement`` with only the two decap cells stops at the first gap that
they cannot fill exactly. The hook now walks the rows and puts
``sg13g2_decap_8`` and ``sg13g2_decap_4`` into every gap that takes one,
leaving the narrower remainders free for antenna diodes (92,037 cells in 4 s
on this database, ``check_placement`` clean).

Tree trials on this placement
-----------------------------

Run 11's expanded ``shift`` path showed the tree builder's levels at fanouts
of 2, 2, 4, 4 and 5 above the leaf clusters, each level about 0.18 ns. Two
trees were built on run 12's placement with ``flow/clock_trial.tcl`` (no
repair) and measured by ``scripts/clock_report.sh`` (slow corner, placement
parasitics). t1 allows full clusters of eight (diameter 200 um) and 600 um
between buffers, t2 is the flow's own setting.

.. list-table::
   :header-rows: 1

   * - figure
     - t1
     - t2 (flow)
   * - ``clk_trl`` tree buffers, levels
     - 200, 5
     - 376, 6
   * - ``clk_trl`` tree part
     - 1.744 ns
     - 1.613 ns
   * - ``clk_trl`` in ``func`` / ``shift``
     - 2.550 / 2.808 ns
     - 2.418 / 2.677 ns
   * - ``clk_trl`` skew
     - 0.596 ns (miss)
     - 0.420 ns

One level fewer gave longer wires and larger loads on each buffer, which cost
more than the level saved, so the flow keeps its setting.

Detailed routing
----------------

With the decap fix the router started from 19,709 violations and ended the
fourth pass with none (3,518, 2,690, 29, 0), 3.94 m of wire and 575,284 vias.
Its antenna check then found 8 nets, and the repair inserted 8 diodes and
routed again (269, 10, 2, 0). Two more rounds found and mended one net each.
The stage took 2 h 33 min at eight threads, an hour of it in the three
repair rounds, each of which reruns the router's first pass over the whole
design.

Net names
---------

The first sign-off of the routed database stopped in every check that reads
the netlist::

   ERROR: Cannot add cell `\clk_fe_leg_1' because a signal with the same
   name was already created

The clock hook named each net after the cell that drives it, which the
database allows and a Verilog netlist does not. The same run found 2,963
nets without parasitics (the trunk, legs and leaf nets of the hook among
them), and with the nets renamed the ``parasitics`` check passes. The hook now names its nets with a ``_net`` suffix
(66c70fb). For run 12, ``flow/rename_nets.tcl`` (``make rename-nets``) writes
the routed database again with those names, wires untouched, and the GDS is
copied unchanged. That database is the one judged below, as the variant
``renamed``. A new build with the fixed hook has not been made.

Sign-off
--------

``signoff run signoff/eureka_demod.toml -D variant=renamed -j 11 --record``
ran every check in about 1 h 36 min on the renamed database, and ended
``SIGNOFF FAIL`` (failed: rtl, drc; open: mutants, antenna, slack, electrical). Slack per mode, worst path group, extracted with 5% OCV:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, fast
     - hold, slow
   * - ``func``
     - +0.263 ns (``clk_trl``, ``u_slot.slot_busy`` to ``u_bmu.p1_position``)
     - +0.011 ns (``clk_trl``)
     - +0.114 ns
   * - ``shift``
     - +0.813 ns (``clk_fe``)
     - -0.008 ns (``scan_clk``, output hold at ``hrdata[23]``)
     - +0.030 ns
   * - ``capture``
     - +0.263 ns (``clk_trl``)
     - +0.011 ns (``clk_trl``)
     - +0.114 ns

The add-compare-select, which missed by 2.27 ns in run 6, is not among the
worst paths. Checks and their results:

- Pass: design, size, structure, placement, bench (16 runs, 59 s), equiv,
  grid, crossings, parasitics, corners, coverage (99.1% of lines), sdc,
  constrained, clocks, exceptions, macros, power, LVS, gatesim (18 of 18),
  IR drop (1.31 mV on VDD and 1.25 mV on VSS at 97.6 mW), routing, goals, and rtl itself, whose seven items all compare equal (it failed only
  because its pending row from run 6 had nothing left under it, and the row
  is removed).
- Open, with their rows in ``signoff/pending``: slack (the one port above),
  electrical (slew at the survivor SRAMs' ``A_ADDR`` up to 1.00 ns against
  0.595 ns, 12 test ports without a buffer), antenna (one net at ratio 222 on
  Metal2), mutants (25 of 30 against 26, control 18 of 20).
- Failed and now listed: drc, one M2.b space of 0.18 um against 0.21 um at
  (725.52, 0.50) um between the south pins ``clk_smp`` and ``smp_rst_n``. The
  clock-root hook asked for ``smp_rst_n`` where ``clk_fe`` already stood, and
  the pin placer moved it next to ``clk_smp``. The hook now keeps south pins
  2 um apart (not yet built).

The first, base sign-off of the same layout, stopped by the net names, had
also read output hold at ``shift`` fast -0.049 ns over 53 ports and hold at
``u_pm2``'s ``A_DIN[28]`` -0.010 ns. Those figures came with 2,963 nets
unextracted, so they are not comparable and are not used.

The project's own checks on the same database (``scripts/own_checks.sh`` of
6d803cf, run by hand on the renamed results, and its clock report again with
the fix of 03d4254): scan shift through all eight chains (13,996 flops,
2,653 shift cycles), the four-state run, the controller simulation on the
final netlist (10 of 10) and the long packets pass. The
clock report first stopped at an antenna diode that the repair had hung on
the ``clk_smp`` root, which it did not know, so it could not measure that
domain. It now passes over diodes, and the figures are:

.. list-table:: Insertion and skew, routed and extracted (ns)
   :header-rows: 1

   * - root
     - ``func`` slow
     - ``shift`` slow
     - ``func`` fast
     - ``shift`` fast
     - skew slow
   * - ``clk_trl_root``
     - 2.359
     - 2.464
     - 1.112
     - 1.202
     - 0.601 (miss)
   * - ``clk_fe_root``
     - 1.885
     - 2.097
     - 0.851
     - 0.987
     - 0.329
   * - ``hclk_root``
     - 1.182
     - 1.627
     - 0.549
     - 0.807
     - 0.173
   * - ``clk_smp_root``
     - 1.181
     - 1.526
     - 0.556
     - 0.744
     - 0.178

``capture`` gives the ``func`` figures for the fast domains and the ``shift``
figures for the slow ones. In ``clk_trl`` 96% of the 9,087 clock pins arrive
between 1.9 and 2.2 ns. The latest are the add-compare-select's write
registers in the band (2.35 ns), and the earliest sinks arrive at 1.76 ns.
The expanded clock path of ``u_acs.write_metric[92]`` (``func``, slow)
shows where the time goes::

   0.282  8.482  clkbuf_6_61__f_clk_trl_root/X       load 0.198 pF
   0.170  8.651  clkbuf_leaf_154_clk_trl_root/X
   0.142  8.794  u_acs.u_write_gate.u_cell_leaf_14/GCLK
   0.255  9.049  u_acs.u_write_gate.u_cell_buffer_14/X  load 0.117 pF, slew 0.199 ns

Against a register of ``u_bmu`` (2.015 ns) the branch loses 0.10 ns in the
tree buffer that feeds the band and 0.09 ns in the leaf buffer, which drives
0.117 pF where a leaf elsewhere drives 0.035 to 0.045 pF. The write
registers sit at the SRAM pins, so a cluster of eight in pin order spans a
long stretch of the band. Clusters bounded in diameter as well as in count,
with the band's leaves kept short, are the next fix. It has not been tried.

Against run 11's tree on placement parasitics, routing added little to the
insertion and about 0.14 ns to the ``clk_trl`` skew, which misses its limit.

Hand-off views
--------------

``make views`` wrote the GDS, LEF, both Liberty views, the netlist, SPEF, the
three mode SDCs and the pin order from run 12's base database, and the
netlist view was replaced by the renamed one. Read back:

- OpenROAD: LEF of 2,163.84 x 1,557.36 um with 184 pins, Liberty at the slow
  and fast corners with 198 pins each, netlist of 216,654 instances and 182
  ports.
- KLayout: GDS top cell ``eureka_demod`` of 2,163.84 x 1,557.36 um with 328
  cells.

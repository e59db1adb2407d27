Weakest buffer out of repair (runs 8 and 9)
===========================================

Run 7's worst ``clk_trl`` path spent 1.7 ns in a fanout tree of five
``sg13g2_buf_1`` in series (``runs/retiming_after_run6.rst``). The placement
repair builds fanout trees from the weakest buffer it may use, and a
``sg13g2_buf_1`` driving eight loads takes 0.3 to 0.44 ns at the slow corner.
``DONT_USE_CELLS = sg13g2_buf_1`` leaves it out of synthesis and every repair.

Run 8 is run 7's RTL (f40143d) with that one setting, to see the setting
alone. Run 9 adds the last RTL changes (15f260d: the traceback engine's END
decision per slot and ``u_bmu``'s bank forward through one multiplexer) and
is the RTL that is frozen. Both are ``make cts`` from a clean clone with
``NUM_CORES`` = 4, measured by ``scripts/report_placed.tcl`` on ``4_cts.odb``,
slow corner, placement parasitics.

.. list-table::
   :header-rows: 1

   * - ``func``, slow
     - goal
     - run 7
     - run 8
     - run 9, ideal clocks
     - run 9, tree
   * - ``clk_trl`` WNS (ns)
     - -0.35
     - -0.43
     - -0.49
     - -0.02
     - -0.08
   * - ``clk_trl`` failing endpoints, TNS (ns)
     -
     - 133, -20.7
     - 19, -5.9
     - 14, -0.14
     - 26, -1.30
   * - ``clk_fe`` WNS (ns)
     - -0.26
     - -0.38
     - -0.17
     - +0.10
     - +0.07
   * - ``hclk`` WNS (ns)
     - -0.78
     - +0.66
     - +1.01
     - +1.50
     - +2.15
   * - ``clk_smp`` WNS (ns)
     - -1.04
     - +10.76
     - +10.74
     - +10.74
     - +11.39
   * - flow's repair after the tree, WNS (ns)
     -
     - -0.53
     - -0.20
     - +0.03
     -
   * - design area with macros (mm2)
     -
     - 1.926
     - 1.946
     - 1.942
     -

In ``capture`` run 9 reads +0.22 ns on ``clk_fe_pulse`` and +2.34 ns on
``clk_trl_pulse`` with ideal clocks (+0.09 and +0.68 ns with the tree). Both
fast clocks are now inside 5% of their period after the tree, and the setting
costs 1% of design area. Run 8's worst ``clk_trl`` path was the ``u_bmu`` bank
forward (-0.49 ns), which run 9's RTL returns to one multiplexer; run 9's
worst is ``u_pkt.job_hot`` into the packet FIFO storage (-0.02 ns).

Clock insertion in run 9 (``scripts/clock_report.sh``, slow corner,
placement estimate): ``clk_trl`` 3.35 ns in ``func`` and ``capture``, 3.16
ns in ``shift``, ``clk_fe`` 2.57 ns in ``func`` and 2.88 ns in ``shift``;
skew at most 0.47 ns. Placed utilization is 55.1%.

The outline of the frozen RTL: 1,317,115 um2 of cells after the scan swap
and 381,550 um2 of macros give, at 53% and 1.4:1, a core of 2,118.72 x
1,515.78 um and a die of 2,137.92 x 1,538.46 um (``flow/floorplan.tcl``,
``2_1_floorplan.log`` of run 9).

Retiming after run 6 (run 7)
============================

Run 6 left 574 failing ``clk_trl`` endpoints (WNS -0.90 ns) and 102 in
``clk_fe`` (-0.81 ns) after the tree. Commit f40143d answered each failing
group in the RTL; the commit message lists the report line behind each change.
No port or contract between units changed, and the bench passes with
``slot_cycles_per_bit`` 288.0 and ``busy_slots`` 8.

Run 7 is ``make cts`` from a clean clone of 276299b (``NUM_CORES`` = 4),
then ``scripts/report_placed.tcl`` on ``4_cts.odb`` at the slow corner with
placement parasitics, with ideal clocks and with the built tree
(``PROPAGATED=1``):

.. list-table::
   :header-rows: 1

   * - clock
     - goal (5% of the period)
     - run 6, ideal
     - run 7, ideal
     - run 7, tree
     - run 7 failing endpoints (ideal)
   * - ``clk_trl`` (``func``)
     - -0.35
     - -0.90
     - -0.43
     - -0.49
     - 133 (TNS -20.7)
   * - ``clk_fe`` (``func``)
     - -0.26
     - -0.81
     - -0.38
     - -0.44
     - 50 (TNS -5.9)
   * - ``hclk`` (``func``)
     - -0.78
     - +0.68
     - +0.66
     - +1.31
     - 0
   * - ``clk_smp`` (``func``)
     - -1.04
     - +10.7
     - +10.76
     - +11.41
     - 0
   * - ``clk_fe_pulse`` (``capture``)
     - -0.26
     - not read
     - +0.43
     - -0.37
     - 0
   * - ``clk_trl_pulse`` (``capture``)
     - -0.35
     - not read
     - +2.48
     - +0.68
     - 0

The flow's own repair after the tree ended at -0.53 ns (TNS -87) against
-1.01 ns (TNS -193) in run 6. Both fast clocks are still outside 5% of
their period.

The worst ``clk_trl`` path runs from ``u_slot.slot_busy[7]`` to a
traceback engine's ``task_count``. Half of it is a fanout tree of five
``sg13g2_buf_1`` in series built by the placement repair::

   7    0.059    0.380    0.382    1.908 ^ fanout7171/X (sg13g2_buf_1)
   8    0.048    0.312    0.439    2.347 ^ fanout7170/X (sg13g2_buf_1)
   4    0.018    0.130    0.280    2.628 ^ fanout7169/X (sg13g2_buf_1)
   4    0.017    0.118    0.210    2.838 ^ fanout7168/X (sg13g2_buf_1)
   8    0.050    0.324    0.361    3.198 ^ fanout7167/X (sg13g2_buf_1)

The worst ``clk_fe`` path is ``u_corr.best_stream_window`` to
``u_corr.decide_better`` (-0.38 ns). Placement noise is large at this size:
intermediate runs with part of these changes read between -0.18 and -0.38 ns
on ``clk_trl`` (not kept), so a single run does not rank two close variants.

Clock insertion in run 7 (``scripts/clock_report.sh``, slow corner): ``clk_trl``
3.33 ns in ``func`` and ``capture`` and 3.17 ns in ``shift``, ``clk_fe``
2.59 ns in ``func`` and 2.90 ns in ``shift``, skew at most 0.48 ns. Placed
utilization is 54.6%, and the core is 2,117.76 x 1,515.78 um.

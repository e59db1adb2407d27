Runs
====

One row per run that reached a stage. Slow corner (1.08 V, 125 C), ``func``
mode, 5% derate, setup uncertainty 3% of the period. Before routing, slack
comes from placement parasitics. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
   * - stub
     - stand-in with the real ports, 6,107 flops (not committed)
     - floorplan
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 0.82
   * - real v1
     - 6be1a38 precursor
     - global placement, no repair
     - -17.5 (hclk), -7.77 (clk_trl)
     - -15,770
     - not judged
     - 8.8% of tiles (placer estimate)
     - not run
     - 1.40
   * - real v3
     - 6be1a38 precursor
     - global placement, no repair
     - -8.18 (clk_trl), -5.25 (clk_fe), -0.54 (hclk)
     - -14,080
     - not judged
     - 8.2% of tiles (placer estimate)
     - not run
     - 1.36
   * - real v4
     - 6be1a38
     - clock tree and timing repair
     - -3.29 (clk_trl), -3.25 (clk_fe), -0.65 (hclk)
     - -6,796
     - +0.06 after 950 buffers
     - not run
     - not run
     - 1.37
   * - run 5
     - 5d98a98 (trellis registered and replicated)
     - clock tree and timing repair
     - -0.56 (clk_trl), -0.48 (clk_fe), +0.46 (hclk)
     - -100
     - not read
     - not run
     - not run
     - not read
   * - run 6
     - 3b08cfa (front end too), flow of 99e610c
     - clock tree and timing repair
     - -0.90 (clk_trl), -0.81 (clk_fe), +0.68 (hclk)
     - -184
     - +0.06 after 650 buffers (flow's figure)
     - not run
     - not run
     - not read

   * - run 7
     - f40143d (retimed after run 6)
     - clock tree and timing repair
     - -0.43 (clk_trl), -0.38 (clk_fe), +0.66 (hclk)
     - -26.5
     - +0.06 (flow's figure)
     - not run
     - not run
     - 1.926 with macros
   * - run 8
     - f40143d, ``sg13g2_buf_1`` left out
     - clock tree and timing repair
     - -0.49 (clk_trl), -0.17 (clk_fe), +1.01 (hclk)
     - -6.1
     - +0.06 (flow's figure)
     - not run
     - not run
     - 1.946 with macros
   * - run 9
     - 15f260d (frozen), ``sg13g2_buf_1`` left out
     - clock tree and timing repair
     - -0.02 (clk_trl), +0.10 (clk_fe), +1.50 (hclk)
     - -0.14
     - +0.06 (flow's figure)
     - not run
     - not run
     - 1.942 with macros
   * - run 10
     - 15f260d, timing-driven placement, SRAM pin registers, repair at global route
     - global route and its repair
     - +0.06 (clk_trl), +0.10 (clk_fe), +1.81 (hclk), global-route parasitics
     - 0.00
     - +0.06 (fast corner)
     - none
     - not run
     - not read
   * - run 11
     - aacb0de (frozen), flow of be8e18e to 45693cb
     - clock tree; global route stopped (GRT-0232 after repair)
     - +0.075 after the tree (flow SDC, placement parasitics)
     - 0.00 after the tree
     - +0.06 after the tree (flow's figure)
     - 112 track crossings before repair, then GRT-0232
     - not run
     - 1.542 placed with the tree
   * - run 12
     - aacb0de, flow of 780f353 to 345e6a8 (160 um band), nets renamed
     - routed, filled and judged by a whole sign-off
     - +0.26 (clk_trl), +0.41 (clk_fe), +0.46 (hclk), sign-off extraction
     - 0.00
     - -0.008 (output hold at ``hrdata[23]``, ``shift``, fast corner)
     - none
     - 0 router violations; 1 M2.b marker between two south pins (sign-off)
     - 1.546 final, without macros
   * - run 13
     - aacb0de, flow of ea3fb76, one ``make signoff`` at 10 threads
     - routed, filled and judged by a whole sign-off (``runs/run13.rst``)
     - +0.149 (clk_trl), +0.410 (clk_fe), +0.310 (hclk), sign-off extraction
     - 0.00
     - -0.021 (``u_pm1`` write data, fast corner, every mode)
     - none
     - 0 router violations, DRC clean
     - 1.549 final, without macros
   * - run 14
     - aacb0de, flow of faf2b02, clean clone, 4 threads to global route and 5 after
     - routed and filled; not judged (``runs/run14.rst``)
     - +0.030 at global route (``func``, mode SDC)
     - 0.00 at global route
     - +0.026 at global route (``capture``, fast corner)
     - none
     - 0 router violations, one antenna round of 12 diodes, 1 h 34 min
     - not read
   * - run 15
     - aacb0de, flow of b2ec917, clean clone, 8 threads
     - global route, to judge the flow before the next ``make signoff`` (``runs/run14.rst``)
     - -0.004 (``u_bmu.fill``, ``func`` slow, global-route parasitics, mode SDC)
     - -0.004
     - +0.026 (``capture``, fast corner)
     - none
     - not routed
     - not read
   * - run 16
     - aacb0de, flow of 08b07b2, one ``make signoff`` at 10 threads
     - routed and filled, stopped in the views step; its layout judged by a
       release run of f64a18e's configuration (``runs/run17.rst``)
     - +0.284 (``func`` slow), sign-off extraction
     - 0.00
     - +0.020 (``shift``, fast corner)
     - none
     - 0 router violations, DRC clean, two antenna rounds (12 and 3 diodes)
     - 1.559 final, without macros
   * - run 18
     - aacb0de with ``eco/rtl.patch`` (release 1.1), ECO on run 17's routed
       database at 10 threads
     - ECO routed and filled, whole sign-off, ``SIGNOFF FAIL``
       (``runs/run18.rst``)
     - -0.568 (``func`` and ``capture`` slow, one ``clk_fe`` counter bit),
       sign-off extraction
     - -1.22
     - met
     - not run (incremental)
     - 0 router violations, DRC clean, one extra antenna round (5 diodes)
     - 619 cells added, 280 removed
   * - run 19
     - as run 18, with reuse by structure and new cells at their registers
     - ECO, detailed routing, stopped (``runs/run18.rst``)
     - not timed
     - not timed
     - not timed
     - not run (incremental)
     - 10,882 router violations after the first pass and 6,164 after the
       fourth, against 1,730 and 20 in run 18
     - 1,040 cells copied
   * - run 20
     - 6608ca6: reuse by structure or by value proved on every input state,
       new cells at the mean of their pins, fill freed in proportion; ECO on
       run 17's database at 5 threads
     - ECO routed and filled, whole sign-off, ``SIGNOFF FAIL`` on two
       fanouts of nine and one fault's copy (``runs/run20.rst``)
     - +0.284 (``func`` slow, a path that the ECO does not touch), sign-off
       extraction
     - 0.00
     - +0.022 (fast corner)
     - not run (incremental)
     - 0 router violations after four passes, DRC clean, one extra antenna
       round (3 diodes)
     - 648 logic cells added, 291 removed, none moved or resized
   * - run 21
     - 075b4ef: run 20 with the fanout fix; ECO in the clean clone at 3
       threads
     - ECO routed and filled; ``--only`` sign-off: antenna failed (one
       net), equiv, electrical, slack and frozen passed (``runs/run20.rst``)
     - +0.284 (``func`` slow), sign-off extraction
     - 0.00
     - met
     - not run (incremental)
     - 0 router violations; three antenna rounds (2, 1, 1 diodes), one net
       over the ratio after them
     - 650 logic cells added, 291 removed, none moved or resized
   * - run 22
     - 7541ca2: release 1.0 with the clearing snapshot, before the mends of
       E9 to E11; a new layout with the flow of f64a18e at 3 and 4 threads,
       as a reference for the mended RTL
     - detailed routing, stopped in its antenna round once run 23 started
       (``runs/run23.rst``)
     - +0.034 at global route (flow SDC, repair margin 0.02 ns)
     - not read
     - met with the 0.06 ns repair margin
     - none
     - 0 router violations after the first routing (51 min at 4 threads)
     - not read
   * - run 23
     - b1f7d7d: release 1.1 with the mends of E9 to E11, one ``make
       signoff`` at 11 threads in a clean clone
     - routed, filled, views; sign-off stopped after 20 checks passed, own
       scan shift failed on chain 1 (``runs/run23.rst``)
     - met, 63 of 63 slack items (sign-off extraction)
     - 0.00
     - met
     - none
     - 0 router violations, one antenna round (11 diodes), routing check
       passed
     - 216,719 instances in the final database
   * - run 24
     - 1a517b7: run 23 with the test-mode FIFO flags, one ``make signoff``
       at 12 threads in a clean clone
     - routed, filled, views, own checks all pass; sign-off stopped with the
       session after 23 checks passed, no verdict (``runs/run23.rst``)
     - +0.310 (``func`` slow), sign-off extraction
     - 0.00
     - +0.039 (``shift``, fast corner)
     - none
     - 0 router violations, one antenna round (13 diodes)
     - 218,465 instances in the final database
   * - run 25
     - ae129b4 (design and flow of 1a517b7), one ``make signoff`` at 12
       threads in a clean clone
     - routed, filled and judged by a whole sign-off, ``SIGNOFF PASS``, own
       checks all pass; byte-identical to run 24, release 1.1
       (``runs/run25.rst``)
     - +0.310 (``func`` slow), sign-off extraction
     - 0.00
     - +0.039 (``shift``, fast corner)
     - none
     - 0 router violations, DRC clean, one antenna round (13 diodes)
     - 1.569 final, without macros
   * - run 26
     - 8059407 (offset removal ignores weak samples), one ``make signoff``
       at 12 threads in a clean clone
     - routed, filled and judged by a whole sign-off, ``SIGNOFF PASS``, own
       checks all pass, release 1.1.1 (``runs/run26.rst``)
     - +0.184 (``func`` slow), sign-off extraction
     - 0.00
     - +0.016 hold (``shift`` fast), +0.004 removal (``capture`` fast)
     - none
     - 0 router violations, DRC clean, one antenna round (3 diodes)
     - 1.569 final, without macros
   * - run 17
     - aacb0de, flow of f64a18e (equal to 08b07b2's), one ``make signoff``
       at 10 threads
     - routed, filled and judged by a whole sign-off, ``SIGNOFF PASS``;
       byte-identical to run 16 (``runs/run17.rst``)
     - +0.284 (``func`` slow), sign-off extraction
     - 0.00
     - +0.020 (``shift``, fast corner)
     - none
     - 0 router violations, DRC clean, two antenna rounds (12 and 3 diodes)
     - 1.559 final, without macros
   * - ECO on run 6
     - 3b08cfa
     - explicit ECO on the routed database
     - -1.07 (flow SDC, flow extraction; -1.71 before)
     - -26.8 (-134.6 before)
     - -0.017 (-0.105 before)
     - none
     - 0 router violations, 0 antenna nets
     - not read

Records:

- ``first_synthesis.rst``: cell count and the choice of SLOTS
- ``placement_scan_inputs.rst``: scan inputs timed in func (real v1 to v3)
- ``clock_tree_trial.rst``: insertion delay against the R8 budget
- ``repair_after_tree.rst``: what the repair left and why (real v4)
- ``fanout_restructuring.rst``: the RTL fanout fixes and what they gained (runs 5 and 6)
- ``clock_tree_options.rst``: tree builder options and a gate split against R8
- ``first_route.rst``: global and detailed routing of run 6
- ``retiming_after_run6.rst``: the RTL retiming and run 7
- ``weakest_buffer.rst``: ``sg13g2_buf_1`` out of repair, and the frozen RTL (runs 8 and 9)
- ``eco_attempts.rst``: the ECO stage on run 6, stopped by the tool four times, then run through as an explicit ECO
- ``first_signoff.rst``: the whole sign-off run of run 6
- ``acs_routed_setup.rst``: the add-compare-select stage by stage on run 6, and run 10
- ``run11.rst``: the frozen RTL through the tree, and global routing that stopped
- ``run12.rst``: the wider band, the routed frozen RTL, the net names and its
  whole sign-off
- ``clock_root.rst``: the clock roots of the fast domains rebuilt on run 9's placement
- ``clock_skew_trials.rst``: tree trials against the ``clk_trl`` skew of run 12, on the placement of 54d3438
- ``run13.rst``: one ``make signoff`` of ea3fb76 and its failures
- ``run14.rst``: the fixes of run 13's failures routed (run 14) and at
  global route (run 15)
- ``run17.rst``: one ``make signoff`` of f64a18e, signed off, with run 16
  and the release run
- ``run18.rst``: the first ECO of release 1.1 on run 17's database, its
  sign-off, and run 19
- ``run20.rst``: the ECO with proved reuse and spread placement, its
  placement trials and sign-off, and the clean-clone rebuild of the base
- ``run23.rst``: release 1.1 laid out anew: runs 22, 23 and 24
- ``run25.rst``: one ``make signoff`` of ae129b4, signed off, and the
  release run of release 1.1
- ``run26.rst``: the offset-removal fix, one ``make signoff`` of 8059407,
  signed off, and the release run of release 1.1.1
- ``signoff.csv``: the main figures of run 26's sign-off, written by ``signoff run --record``

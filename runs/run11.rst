Run 11: the frozen RTL through the tree
=======================================

Run 11 is the RTL frozen at aacb0de (transport cycles in the trellis step,
symbol-timing tracking, the offset limit, the spare stream dropped) with the
flow of be8e18e: timing-driven placement, SRAM pin registers, the hand-built
clock roots and repair on global-route parasitics. Eight threads, from a
clean clone.

Synthesis and floorplan: 1,359,143 um2 of cells after the scan swap and
381,550 um2 of macros give a core of 2,144.64 x 1,534.68 um and a die of
2,163.84 x 1,557.36 um (3.370 mm2, inside the die-area goal). The starting
utilization reads 52.9% on the floorplan database and 55.4% after global
placement, which keeps about 80,000 um2 of its timing-driven buffers.

The first tree stopped at once (``can't read "block": no such variable``):
the flow sources ``flow/clock_tree.tcl`` inside a procedure, and the trial
had sourced it at top level. With the names declared global (03e47cb) the
tree built 1,707 leaf buffers and 690 clock-gate copies. Repair after the tree
took setup from -1.94 ns (the enables of the gate copies) to +0.075 ns and
hold to +0.06 ns with the flow SDC. ``scripts/clock_report.sh`` on
``4_cts.odb``, placement parasitics, slow corner:

.. list-table::
   :header-rows: 1

   * - root
     - ``func``
     - ``shift``
     - skew
   * - ``clk_trl_root``
     - 2.478 ns
     - 2.750 ns (miss)
     - 0.461 ns
   * - ``clk_fe_root``
     - 2.058 ns
     - 2.434 ns
     - 0.274 ns
   * - ``hclk_root``
     - 1.370 ns
     - 2.183 ns
     - 0.179 ns
   * - ``clk_smp_root``
     - 1.717 ns
     - 2.190 ns
     - 0.417 ns

The fast corner and ``capture`` are met. The one miss is ``scan_clk`` at the
``clk_trl`` sinks in ``shift``, 50 ps over the cap: its trunk takes 0.90 ns
and the ``clk_trl`` tree, now 8,567 sinks, 1.66 ns.

Global routing ended with 112 track crossings of overflow (``GRT-0116``), at
the junction of the path-metric band west of ``u_pm2``, where the array and
its four 160-bit register banks meet, and at ``u_pm1``'s pins. A region with
lighter derating over the junction raised the overflow to 2,105 at the 25th
congestion pass and was dropped. With the overflow handed on
(``-allow_congestion``), the repair on global-route parasitics ran, and the
incremental global route after it stopped with ``GRT-0232`` (congestion too
high) after 94 minutes. Run 11 was not routed in detail.

Next: spread the band's registers (the array-side banks beside the array
rather than packed into the band's west end), or widen the band, and
measure congestion at global placement before the tree.

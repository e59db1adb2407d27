Clock-tree trial (design review R8)
===================================

``make clock-trial`` on the placed database of real v3, then
the insertion script of that time (since replaced by ``scripts/clock_report.sh``) in each mode, slow corner, placement
parasitics. The budget is 0.4 ns pin to controller, 0.5 ns through the
controller, at most 1.3 ns below it and 2.7 ns in all.

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - pin to root (ns)
     - below root (ns)
     - total (ns)
     - skew (ns)
     - result
   * - clk_trl, func
     - 7,631
     - 1.31
     - 1.85
     - 3.16
     - 0.27
     - misses 1.3 and 2.7
   * - clk_fe, func
     - 4,630
     - 0.92
     - 1.37
     - 2.29
     - 0.24
     - tree 0.07 over
   * - hclk, func
     - 429
     - 0.44
     - 0.77
     - 1.20
     - 0.17
     - met
   * - clk_smp, func
     - 305
     - 0.51
     - 1.12
     - 1.63
     - 0.33
     - met
   * - clk_trl, shift
     - 7,631
     - 1.25
     - 1.85
     - 3.09
     - 0.27
     - misses
   * - clk_fe, shift
     - 4,630
     - 1.25
     - 1.37
     - 2.62
     - 0.24
     - tree over

The first trial gave 5.11 ns on clk_trl: the controller's gate had been
placed 1.5 mm from its pin, and the sg13g2_slgcp_1 drove the long wire to
the mux (0.78 ns, 1.0 ns slew), with repeaters every 100 um making 14
buffer levels. The global-placement hook now moves each controller and
static mux to the centroid of its sinks and its clock pin under it, and
repeaters are 200 um apart, which gave 3.16 ns.

What remains on clk_trl: the controller leg is 0.74 ns (slgcp_1 0.32 ns,
mux2_2 0.42 ns) against 0.5 ns, the tree builder adds three delay buffers
(0.43 ns) to balance flops against the 61 clock gates and the SRAMs, and
4,549 ungated sinks take ten levels. ``-delay_buffer_derate 0`` changed
nothing. R8 stays open: it needs a placed trunk
(``clock_tree_synthesis -clk_nets`` on its tap nets) and a stronger gate
and mux in the controller.

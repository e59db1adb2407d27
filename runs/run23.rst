Runs 22 to 24: release 1.1 laid out anew
=========================================

Release 1.1 carries the clearing snapshot and the mends of review rows E9 to
E11. The FIFO mend adds synchronizer flops on both sides of all three FIFOs,
so the release is laid out anew from its RTL with release 1.0's flow, and the
ECO stage of runs 18 to 21 is no longer part of the build.

Run 22
------

Run 22 built 7541ca2, release 1.0 with the clearing snapshot folded into the
RTL and before the mends, in a copy of that commit at 3 and 4 threads, as a
reference for the mended RTL. Synthesis took 1 min 7 s, global placement
3 min 31 s, the tree 2 min 33 s and global routing 10 min 11 s, with no
overflow and a repaired setup slack of +0.034 ns against the flow's 0.02 ns
margin. Detailed routing ended its passes with 0 violations in 51 min at 4
threads, wire 3,970,455 um. The run was stopped in its antenna round once
run 23 started.

Run 23
------

Run 23 is ``make signoff NUM_CORES=11`` in a clean clone of b1f7d7d with an
empty build folder. The flow and views took 1 h 8 min, with the function
checks of the same commit beside them on 3 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 1:41
   * - floorplan and global placement
     - 5:24
   * - resize and detailed placement
     - 1:23
   * - clock tree and its repair
     - 3:30
   * - global routing with repair and antennas
     - 7:20
   * - detailed routing with one antenna round
     - 39:31
   * - fill, merge and final report
     - 7:00

Global routing had no overflow (Metal2 55.7%, Metal3 51.9%, Metal4 12.4%,
Metal5 10.1%). The repair there inserted 87 hold buffers, and the antenna
repair 85 diodes and 34 jumpers, then 5 diodes. The router reached 0
violations in five passes (19,746, 3,545, 2,884, 43, 0), found 6 antenna
nets, inserted 11 diodes and routed clean again in four more passes. The
final database holds 216,719 instances.

The sign-off run passed every check that it reached before it was stopped
(design, structure, size, placement, equiv, antenna, bench, grid,
parasitics, electrical, corners, slack with 63 of 63 items, coverage,
crossings with the narrowed reset entries, macros, constrained, exceptions,
clocks, sdc and routing). The own checks passed
the four-state, controller, FIFO reset, long-packet and clock checks, and
failed the scan shift:

::

    FAIL chain 1: marker never reached scan_out[1] in 2682 cycles
    FAIL chain 1: shifted no flops, netlist holds 2382
    PASS 14068 of 14068 scan flops on the chains

Chain 1 was whole in the netlist. Tracing the asynchronous resets of its
flops found 24 of them reset by a cell whose inputs, with the reset pins
high in test mode, reduce to ``u_fe2trl.u_fifo.rd_up_at_wr``. Those are the
write registers of ``u_fe2trl``, which take the FIFO's ``wr_in_reset`` as
their reset, and since b1f7d7d that flag includes the write side's view of
the read domain, the output of a synchronizer flop on the same chain. Each
zero shifted through that flop cleared the 24 registers. The flags now
follow each side's own reset alone in test mode (1a517b7) and are unchanged
in ``func``. The bench passes on 1a517b7 (every run, 157 s under load). Run
24 started from 1a517b7 at once, and run 23's sign-off was stopped during
its DRC, LVS, netlist simulations and mutants, to give run 24 the cores.

Run 24
------

Run 24 is ``make signoff NUM_CORES=12`` in a clean clone of 1a517b7 with an
empty build folder. The scan shift simulation on its placed netlist
(``3_place.odb``) passes through all eight chains, chain 1 with its 2,382
flops, and finds all 14,068 scan flops on the chains.

The flow and views took 1 h 41 min, with run 23's sign-off and the CI dry
run of f834af2 beside them for most of it (global placement 9:14, tree
4:14, global routing 9:46, detailed routing 44:27, final report 10:20).
Global routing had no overflow (Metal2 55.8%, Metal3 51.9%, Metal4 12.4%,
Metal5 10.1%); its repair inserted 101 hold buffers, and its antenna repair
82 diodes and 35 jumpers, then 1 diode and 4 jumpers. The router reached 0
violations in five passes (20,410, 3,937, 3,111, 63, 0), found 7 antenna
nets, inserted 13 diodes and routed clean again in four passes. The final
database holds 218,465 instances.

All own checks pass on run 24's final netlist and database:

::

    PASS scan_shift (309 s)
    PASS four_state (35 s)
    PASS controller_netlist (61 s)
    PASS fifo_reset (49 s)
    PASS long_packet (476 s)
    PASS clock_report (186 s)
    own checks: 0 failed

The clock report, with extracted parasitics, meets every limit in every
mode at both corners. The worst insertion is 2.388 ns (``scan_clk`` at the
``clk_trl`` sinks in ``shift``, slow corner), ``clk_trl`` takes 2.230 ns in
``func``, and the skews at the slow corner are 0.423 ns in ``clk_trl`` and
0.287 ns in ``clk_fe`` (limit 0.5 ns). The ``clk_trl`` tree below its
controller is 1.52 ns against its 1.3 ns share of the budget, as in run 17.
Placed utilization is 53.6% of the core less macros.

Sign-off. At the end of the session the sign-off run had passed design,
size, structure, equiv, placement, antenna, bench, parasitics, electrical,
grid, corners, slack, exceptions, constrained, clocks, sdc, crossings, power,
macros, routing, ir (0.20% on VDD, 0.07% on VSS), coverage and drc, and was
still running gatesim, LVS, rtl, mutants, goals, faults and record. It was
stopped with the session, so run 24 has no verdict. The worst slacks read from its timing reports
(``timing/MODE/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - check
     - worst slack (ns)
     - where
   * - setup
     - +0.310
     - ``func`` and ``capture``, slow corner, ``u_bmu.p1_position[0]``
   * - hold
     - +0.039
     - ``shift``, fast corner, ``u_smp_fifo.u_rd_up_ack.stage[0]``
   * - removal
     - +0.062
     - ``capture``, fast corner, ``u_trl2h.u_h_rst.stage[0]``
   * - recovery
     - met
     - every mode and corner

The bench of this sign-off run is that of 1a517b7, without the request case
of f834af2. That case has passed in the bench on the RTL and in the CI dry
run of f834af2 (6 of 6 steps, mutants 26 of 30 and 18 of 20), not yet on
run 24's netlists.

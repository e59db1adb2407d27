Run 17: one build of f64a18e, signed off
========================================

Run 17 is ``make signoff NUM_CORES=10`` in a clean clone of f64a18e with an
empty build folder. It builds the frozen RTL (aacb0de) with every fix of run
13's failures in the flow: the port buffers that keep each port on its net
(2c295cb), a driver at every SRAM input on a shared or distant net (faf2b02),
100 ps more hold uncertainty at the SRAM clock pins and ``sg13g2_buf_8`` on
clock leaves wider than 120 um (6ed41a6). f64a18e also moves the test-mode
runs into the design's own bench and starts with an empty pending list.

``make signoff`` ended in ``SIGNOFF PASS`` with every own check passing. The
release run, ``signoff run signoff/eureka_demod.toml --release``, judged the
same build and is recorded below.

Run 16
------

Run 16 was the same ``make signoff NUM_CORES=10`` in a clean clone of
08b07b2, whose flow, RTL and constraints equal f64a18e's. Its flow routed
clean, and it was stopped in the views step, before its sign-off run, for two
reasons. Its pending list still held run 13's rows, and a row whose failure
is gone fails sign-off. And its clone still had the test-mode bench as an
extra bench, which a release run does not count (23 of 30 mutants). Run 17
was started from f64a18e at once.

Both builds ran at 10 threads and gave byte-identical databases at every
stage (md5 of ``3_5_place_dp.odb``, ``4_1_cts.odb``, ``5_1_grt.odb``,
``5_2_route.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v``). Only
the GDS and SPEF differ, in their date stamps. While run 17 built, a release
run of f64a18e's configuration judged run 16's layout (4 threads) and ended
``SIGNOFF PASS``, and the own checks passed on it too. Those runs showed
before run 17 reached sign-off that nothing was left to list.

Routing
-------

No global-route overflow (Metal2 55.5%, Metal3 51.5%, Metal4 12.4%, Metal5
10.0%). The repair at global route inserted 88 hold buffers, and the
antenna repair there cleared 83 nets with 37 jumpers and 64 diodes. The
router ended its first passes with 0 violations, then found 10 antenna nets
(12 diodes) and after that round one more (3 diodes). It made two repair
rounds, against three in run 13. Detailed routing took 1 h 15 min at 10
threads, with the release run of run 16's layout beside it on 4 threads (run 16: 54 min).

Sign-off
--------

``SIGNOFF PASS eureka_demod: 29 passed; not applicable: lock, frozen,
rebuilt, levels, record``. Lock is not applicable in a clone away from the
locked limits, and ``--record`` writes the figures to ``runs/signoff.csv``
instead of comparing them. The release run below compared both. This run's
DRC also ran the kit's extra rules, which a release run leaves out at this
size, and passed them. Every figure of this run's ``report.json`` equals that
of the release run of run 16's layout, the bench's own run time aside.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (ea3fb76)
     - run 17 (f64a18e)
   * - setup, worst (``func`` slow, ``clk_trl``)
     - +0.149 ns
     - +0.284 ns
   * - hold, worst
     - -0.021 ns (``u_pm1`` ``A_DIN``, fast)
     - +0.020 ns (``shift`` fast)
   * - SRAM input slew, worst
     - 0.78 ns (``u_pm1`` ``A_ADDR[2]``)
     - 0.164 ns (``u_pm0`` ``A_DIN[17]``, slow), limit 0.595 ns
   * - clock slew, worst (typical corner)
     - 165 ps
     - 119.7 ps at ``u_acs.write_metric[96]``, limit 150 ps
   * - ``clk_trl`` skew, slow
     - 0.404 ns
     - 0.345 ns
   * - worst insertion
     - 2.365 ns
     - 2.308 ns (``scan_clk`` to the ``clk_trl`` sinks, ``shift``, slow)
   * - structure, equiv, rtl
     - fail at the test ports
     - pass (14,453 registers equal to the RTL)
   * - IR drop
     - 0.16% at 98.3 mW
     - 0.156% (1.87 mV) at 98.8 mW
   * - mutants
     - 25 of 30, 18 of 20
     - 26 of 30, 18 of 20, by the design's own bench alone
   * - own checks
     - three not measured
     - 5 of 5 pass

Worst paths
-----------

``scripts/worst_paths.sh`` on the final database and sign-off's extracted
parasitics, the worst path into each clock, setup at the slow corner and
hold at the fast corner (slack in ns, every path met):

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - clock
     - start
     - end
     - slack
   * - ``func``
     - setup
     - ``clk_trl``
     - ``u_pkt.job_hot[5]``
     - ``u_trl2h.u_fifo.mem[0][24]``
     - +0.284
   * - ``func``
     - setup
     - ``clk_fe``
     - ``u_smp_fifo.rd_bin[1]``
     - ``u_disc.in_i[6]``
     - +0.386
   * - ``func``
     - setup
     - ``hclk``
     - ``haddr[10]``
     - ``u_regs.hrdata[3]``
     - +0.487
   * - ``func``
     - setup
     - ``clk_smp``
     - ``smp_rst_n``
     - ``u_smp_fifo.u_wr_rst.stage[1]``
     - +3.993
   * - ``func``
     - hold
     - ``clk_trl``
     - ``u_tb.g_engine[0].u_engine.ci_pending[2]``
     - ``u_slot.g_slot[1].steps_q[9]``
     - +0.073
   * - ``func``
     - hold
     - ``clk_fe``
     - ``u_ctl_fe.u_scan_en_sync.stage[0]``
     - ``stage[1]``
     - +0.088
   * - ``func``
     - hold
     - ``hclk``
     - ``hwdata[27]``
     - ``u_regs.access_addr[27]``
     - +0.097
   * - ``func``
     - hold
     - ``clk_smp``
     - ``u_smp.bus_i[6]``
     - ``u_smp.bus_i[5]``
     - +0.133
   * - ``shift``
     - setup
     - ``clk_fe``
     - ``u_ctl_fe.scan_en_seen``
     - ``u_ctl_fe.remaining[0]``
     - +1.613
   * - ``shift``
     - hold
     - ``scan_clk``
     - ``u_trl2h.pkt_data[22]``
     - ``pkt_data[22]``
     - +0.020
   * - ``capture``
     - setup
     - ``clk_trl_pulse``
     - ``u_pkt.job_hot[5]``
     - ``u_trl2h.u_fifo.mem[0][24]``
     - +0.284
   * - ``capture``
     - hold
     - ``scan_clk``
     - ``hwdata[27]``
     - ``u_regs.access_addr[27]``
     - +0.052

The ``clk_trl`` setup path is the packet tracker's job selection into the
FIFO towards ``hclk``: 0.70 ns of clock-to-output, eleven gates of the
one-hot decode (4.15 ns), two placement buffers (0.82 ns) and the write-data
mux (0.38 ns). The launch clock arrives at 2.04 ns and the capture clock at
1.84 ns, on different branches of the same tree, so skew costs 0.20 ns of
which reconvergence gives back 0.13 ns. The worst hold is the
``pkt_data[22]`` output against the 16 ns test budget in ``shift``.

Stage times
-----------

From ``scripts/stage_times.sh`` (flow logs and the stamps of ``make
signoff``), run 17::

   3_3_place_gp                 6:28.83
   4_1_cts                      2:49.33
   5_1_grt                      7:08.18
   5_2_route                    1:14:36
   6_report                     6:59.83
   generate_abstract            0:47.15
   flow_and_views               1:53:58
   signoff_run                  1:17:32
   own_checks                   0:18:47
   worst_paths                  0:00:28

``make signoff`` took 3 h 31 min in all at 10 threads, with the release run
of run 16's layout on 4 threads beside its flow and the release run of its
own layout on 5 threads beside its sign-off run. Run 16, the same flow with
less beside it, routed in 54 min.

Release run
-----------

``signoff run signoff/eureka_demod.toml --release`` on run 17's build, from a
checkout of f64a18e beside the locked limits, at 5 threads beside run 17's
own sign-off run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 5142 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS eureka_demod: 31 passed; not applicable: frozen, rebuilt, levels

It counts mutants by the design's own bench alone, 26 of 30 and 18 of 20
(survivors 8, 16, 18, 28 and 93, 109 in control), and compared run 13's
recorded figures within 2% (setup +0.284 against +0.149 ns, inside the
0.139 ns allowance). Its DRC leaves out the kit's extra rules, which run 17's
own sign-off ran and passed. The same release configuration on run 16's
layout, earlier and at 4 threads, also ended ``SIGNOFF PASS`` (30 passed,
lock not applicable in that clone). f64a18e is tagged ``v1.0``.

Not checked
-----------

- DRC treats the SRAMs as the kit's black boxes, density is not checked, and
  the kit's extra rules are not run for a design of this size.
- Power, and so the IR drop, comes from the typical corner and from a run
  without cell delays, so glitch power is left out. Both are estimates.
- The bench runs take 58 s in all against the 40 s aim.

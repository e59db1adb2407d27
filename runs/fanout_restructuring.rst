Fanout restructuring in the RTL
===============================

Real v4 showed that each failing group started at one register steering a
wide datapath (``runs/repair_after_tree.rst``). Two RTL changes followed:

- 5d98a98, trellis: ``bsm_ready`` from a flop (the old ``u_bmu.awake``
  is gone), one-hot registered slot grants and releases, per-slot end and
  deadline checks, the branch-metric slot select copied per hypothesis.
- 3b08cfa, front end: the correlator bank halved (symbols 8 to 15 score as
  the negated 0 to 7), stream and phase selects as one-hot register copies
  (largest flop fanout 285 before, 33 after), one-hot context reads in
  ``u_acq``. The same commit slowed the discriminator's offset loop, which
  made the ``saturate`` bench run pass.

Both runs are ``make cts`` from a clean clone (``NUM_CORES`` = 6), then
``scripts/report_placed.tcl`` in ``func`` on ``4_cts.odb`` (ideal clocks,
placement parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - clock
     - real v4 WNS / TNS (ns)
     - run 5
     - run 6
     - 5% goal
   * - clk_trl
     - -3.29 / -5,537
     - -0.56 / -73
     - -0.90 / -163
     - -0.35
   * - clk_fe
     - -3.25 / -1,257
     - -0.48 / -27
     - -0.81 / -21
     - -0.26
   * - hclk
     - -0.65 / -1.8
     - +0.46
     - +0.68
     - -0.78
   * - clk_smp
     - +10.70
     - +10.71
     - +10.72
     - -1.04

The flow's own last line in run 6 (``repair_timing``, flow SDC, both
corners loaded)::

   final |  29 |  635 |  140 |  0 |  85 | +0.2% | -1.010 | -193.0 | -365.5 | 1338 | u_pkt.ctx_state\[1225\]$_DFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 650 hold buffers.

Run 6 came out worse than run 5 on both fast clocks, though its RTL only
added the front-end changes; the placement moved, and the two runs differ
by more than the RTL explains. The worst groups in run 6:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst (ns)
     - from
     - to
   * - 300
     - -0.87
     - ``u_pkt.job_ctx``
     - ``u_pkt.ctx_state``
   * - 2
     - -0.90
     - ``u_acs.op2_kind``
     - ``u_slot.at_end``
   * - 6
     - -0.86
     - ``u_bmu.position``
     - ``u_bmu.p1_sample``
   * - 2
     - -0.81
     - ``u_acq.front_select``
     - ``u_acq.b_timing``
   * - 11
     - -0.72
     - ``u_disc.turn_xz``
     - ``u_disc.stage``
   * - 47
     - -0.72
     - ``u_tb.last_grant``
     - engine ``out_data`` and ``chunk``

The tracker's shared bit-serial engine writes back into every context's
state from ``job_ctx``, which is now the largest group. Placed timing is
still outside 5% of the period on clk_trl and clk_fe. The next step is the
tracker's context write-back (one-hot enables decoded a cycle earlier) and
the few single paths above.

Clock insertion on the run-6 tree (the insertion script of that time, since replaced by ``scripts/clock_report.sh``,
``func``)::

   root          clock           sinks  root_ns first_ns  last_ns  tree_ns  skew_ns
   clk_trl_root  clk_trl          8024    1.365    2.912    3.154    1.789    0.242 MISS
   clk_fe_root   clk_fe           4678    1.000    2.230    2.496    1.495    0.266 MISS
   hclk_root     hclk              429    0.470    1.051    1.236    0.766    0.184 ok
   clk_smp_root  clk_smp           305    0.683    1.378    1.818    1.134    0.440 ok

clk_trl still misses 2.7 ns and both fast trees miss their 1.3 ns share
(design review R8, open).

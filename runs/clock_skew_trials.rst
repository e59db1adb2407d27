clk_trl skew trials on the placement of 54d3438
==============================================

Run 12 routed missed the ``clk_trl`` skew limit of 0.5 ns by 0.10 ns (0.60
ns at the slow corner), where its tree had read 0.42 ns on placement
parasitics. We built the tree again on the placement of 54d3438
(``make place``, then ``flow/clock_trial.tcl``, four to eight threads) with
variants of the clock hook, and measured each with
``scripts/clock_report.tcl`` in ``func`` at the slow corner on placement
parasitics. A short script listed every ``clk_trl`` clock pin by arrival
with its leaf driver.

Where the time goes
-------------------

With the hook of run 12 (no bound on a leaf's span), 8,567 ``clk_trl``
clock pins arrive between 2.00 and 2.42 ns, and 97% of them between 2.10 and
2.40 ns. The earliest are not registers:

::

   1.998 g_dec[1].u_dec.u_macro/B_CLK  <- clk_trl_root_macro_7 sg13g2_buf_4
   2.006 g_dec[1].u_dec.u_macro/A_CLK  <- clk_trl_root_macro_8 sg13g2_buf_4
   2.031 g_dec[2].u_dec.u_macro/A_CLK  <- clk_trl_root_macro_6 sg13g2_buf_4
   2.036 u_slot.length_hit[12]$_DFF_PN0_/CLK  <- clk_trl_root_leaf_244 sg13g2_buf_4
   2.097 u_pm1.u_macro/A_CLK  <- clk_trl_root_macro_1 sg13g2_buf_4

The SRAM clock pins had a leaf buffer of their own with no stand-in for the
clock gate that every register leaf has, so they arrived about 0.1 ns ahead
of the registers. The latest pins are the branch-metric banks behind their
clock gates (2.41 ns, ``u_bmu.g_bank[9].u_bank_gate.u_cell_buffer_7``).

Trials
------

.. list-table::
   :header-rows: 1

   * - hook variant
     - leaf buffers
     - gate copies
     - earliest (ns)
     - latest (ns)
     - skew (ns)
   * - run 12's hook, no span bound
     - 1,707
     - 690
     - 1.998
     - 2.418
     - 0.420
   * - leaf span at most 200 um
     - 1,969
     - 943
     - 1.998
     - 2.470
     - 0.471
   * - leaf span at most 120 um
     - 2,739
     - 1,645
     - 1.982
     - 2.483
     - 0.501
   * - leaf span at most 60 um
     - 4,855
     - 3,038
     - 2.015
     - 2.471
     - 0.456
   * - no span bound, SRAM leaves behind a gate stand-in (ea3fb76)
     - 1,707
     - 690
     - 2.036
     - 2.418
     - 0.382

Bounding a leaf's span split the gated groups, whose registers are spread
wide in most units, into many more gate copies. The tree builder then had up
to 4,855 sinks in place of 1,707, and its deeper tree arrived later at the
banks, so every bound read worse on placement parasitics. Run 12's routed
late end (the add-compare-select write registers, whose leaf drove 0.117 pF
across the band) is a routing effect that placement parasitics do not show,
so these trials cannot judge a bound for the band alone, and none was kept.

The SRAM stand-in moved the earliest pin from a macro to a register leaf
and took 0.04 ns off the skew, with insertion unchanged (``func`` 2.418 ns,
``shift`` 2.677 ns at the ``clk_trl`` sinks). The SRAMs are now clocked with
their registers rather than ahead of them, which costs their read paths
about 0.1 ns. It went into ea3fb76.

Wide leaves and the first routed result
---------------------------------------

Run 13 (ea3fb76) showed 165 ps of clock slew at the typical corner at
add-compare-select write registers whose leaf spreads along the band. On the
placement of faf2b02 (run 14), a trial that gives every leaf wider than
120 um an ``sg13g2_buf_8`` (569 of 1,707 leaves) read, against that run's own
tree (after its repair, same parasitics):

.. list-table::
   :header-rows: 1

   * - tree
     - ``clk_trl`` earliest (ns)
     - latest (ns)
     - skew (ns)
     - ``shift`` insertion (ns)
   * - faf2b02's hook
     - 2.062
     - 2.452
     - 0.390
     - not measured (2.677 in the trial on 54d3438's placement)
   * - wide leaves on ``sg13g2_buf_8`` (6ed41a6)
     - 2.049
     - 2.398
     - 0.349
     - 2.656

Run 14, faf2b02 routed and extracted by the flow, gives ``clk_trl`` 0.394 ns
of skew and ``clk_fe`` 0.288 ns at the slow corner, with the worst insertion
2.34 ns (``scan_clk`` at the ``clk_trl`` sinks in ``shift``), every clock
within its limits in every mode at both corners. Routing no longer widened
the skew as it did from run 12's placement (0.42 ns) to its routed database
(0.60 ns). The wide leaves are not routed yet.

Not done
--------

- No trial was routed; run 14 routed the SRAM stand-in with faf2b02's flow.
- The non-default rule and the upper-layer routing of clock nets suggested
  for the detour in the band were not tried.

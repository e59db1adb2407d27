Eureka-DEMOD design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
faults they could show. Findings R1 to R9 come from the first review and S1 to
S4 from the second, after the first fixes. The fixes are part of the
specification. S2 and R8 are still open.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - The terminal traceback started from state 0. After TERM2 the state is
       (000, last CRC bit). Half of all packets end in state 8, decode that
       bit as 0 and fail CRC-24. At TERM1 the same fault lets a reserved coding
       indicator pass as a valid one.
     - high
     - Both terminal tracebacks start from the better of states 0 and 8. A
       reserved indicator aborts the packet.
     - rates case (CRC ending in 0 and in 1 at S=2 and S=8, reserved
       indicators 2 and 3), played whole by bench run ``reset_all``
     - ``rates`` and ``lengths`` pass alone and inside ``reset_all`` and
       ``reset_each``
   * - R2
     - Two slots decoding at once each finish a word every 9,216 cycles. The
       packet FIFO then holds A0, B0, A1, B1 with nothing to tell them apart
       and ``pkt_last`` ends the wrong packet. Whole packets cannot be buffered
       (about 33 kbit for 16 slots).
     - high
     - Each word carries ``pkt_ctx``. A packet opens with a header word and
       closes with a status word marked ``pkt_last``. Words of one context
       keep their order.
     - bench run ``workload``, reassembled by context
     - passes
   * - R3
     - With 7-bit branch metrics the stored spread is 508 and compared
       candidates differ by up to 635. A strong all-zero run reaches it, 635
       read modulo 1024 is -389, and the worse path survives.
     - high
     - 6-bit branch metrics. The spread is at most 252 and candidates differ
       by at most 315, below 512.
     - bench run ``saturate``, with an assertion that no compared pair
       differs by 512 or more
     - passes, and the assertion in ``u_acs`` stayed silent. The run first
       decoded complemented bytes, because the discriminator's offset loop,
       then with a time constant of 128 samples, cancelled long runs of
       equal symbols. The loop now has 1,024 samples
   * - R4
     - In ``shift`` the controllers' flops ran on undefined radio clocks
       and were unclocked. In ``capture`` unbounded crossings failed the
       constraint check, and bounded ones were timed on 8 ps edge pairs
       (40 ns against 5.208 ns).
     - high
     - ``clk_fe`` and ``clk_trl`` are defined at their ports in all modes.
       All paths between clocks keep the ``func`` bound in ``capture``.
       The one-pulse-per-pattern reason is used only in the crossing check.
       The controller mux select is ``test_mode & scan_en``.
     - ``signoff run --early``, full sign-off in ``shift`` and
       ``capture``, clock-controller simulation with ``scan_en`` toggling in
       ``func``
     - the controller simulation passes its 10 checks on the RTL and on
       run 6's final netlist. The whole sign-off of run 6 passes sdc,
       constrained and exceptions in all three modes at both corners
       (``runs/first_signoff.rst``)
   * - R5
     - Macros block Metal1 to Metal4, Metal5 runs east to west and TopMetal1
       is the grid, and nothing crosses a macro north to south. In the
       stacked plan the metric word of ``u_pm2`` and the branch metrics went
       about 1 mm round the macros through one 40 um channel.
     - medium
     - ``u_pm0`` and ``u_pm2`` side by side on the north edge, ``u_pm1``
       facing them from below, one shared band, the add-compare-select array
       at the junction. Channels at least 60 um.
     - first placement run (no global-route overflow at the band and channel
       mouths) and placed timing of the add-compare-select cycle
     - the global route of run 6 has no overflow on any layer (usage
       Metal2 56%, Metal3 52%, Metal4 15%, Metal5 10%), and detailed routing
       ended with no violation (``runs/first_route.rst``)
   * - R6
     - A stream carries one decodable packet at a time. Ordinary traffic
       then fills at most eight slots, and two slots per stream leave ``SLOTS`` =
       20 unreachable.
     - medium
     - At most ``ceil(SLOTS/8)`` slots per stream, the BMU sized for that,
       extra requests dropped and counted. Throughput is measured with eight
       busy slots and a stress run fills all slots.
     - bench runs ``workload`` (``busy_slots``) and ``stress``
       (``CNT_SLOT_DROP``)
     - ``workload`` gives ``busy_slots`` 8. ``stress`` passes with
       ``CNT_SLOT_DROP`` = 6 and ``SLOT_BUSY`` = 0xFFFF
   * - R7
     - At TERM2, 32 to 47 steps remain unemitted (40 PDU and CRC bits for an
       even payload length, 32 for an odd one), more than the 16-bit buffer
       reverses in one pass. The lost bits are CRC bits.
     - medium
     - The final traceback runs in up to three passes, each emitting the
       oldest 16 remaining bits.
     - lengths case (payload lengths 0 to 10, both residues modulo 16 and the
       six modulo 48 that whole bytes give), played whole by bench run
       ``reset_each``
     - ``lengths`` passes
   * - R8
     - Gate and mux take 0.45 to 0.51 ns against a 0.4 ns leg, ``scan_clk``
       travels 1.3 to 2.1 mm to the controllers and the ``clk_trl`` tree needs
       six levels. ``clk_trl`` in ``shift`` therefore reached 2.2 to 2.65 ns before
       routing.
     - medium
     - Each mode and domain is budgeted on a separate path (controller 0.5 ns,
       ``scan_clk`` trunk 0.7 ns, tree 1.3 ns), with ``scan_clk`` entering at
       the north-west gap on a buffered trunk. Open: the trees still miss
       (``clk_trl`` 3.32 ns in ``func``, 3.20 ns in ``shift`` after the run-6
       tree). The tree builder's delay buffers, which lift the ungated
       registers to the units' gated branches, cost about 0.5 ns
       (``runs/clock_tree_options.rst``).
     - clock-tree trial on the first placement, then the insertion and skew
       script in each mode after each tree
     - open. ``clk_trl`` 3.24 ns in ``func`` and ``capture`` and
       ``scan_clk`` 2.90 ns at ``clk_trl`` in ``shift`` on run 6 routed and
       extracted, 3.35 ns after the run-9 tree (``scripts/clock_report.sh``).
       ``clk_fe``, ``hclk`` and ``clk_smp`` are within 2.7 ns
   * - R9
     - Slot state is about 2,900 flops against 1,900 planned, which grows
       the core by about 0.13 mm2 and left no width for the east channel.
     - medium
     - Estimate re-derived (11,000 flops, about 31,000 cells). The outline
       comes from the first synthesis count and the floorplan places
       ``ceil(SLOTS/4)`` survivor macros by query.
     - first synthesis run (cell count) and first placement run
       (utilization)
     - both ran (``runs/``). 13,953 flops, within the size check, and 53.0%
       utilization
   * - S1
     - An empty PDU has 16 + 24 + 3 = 43 block-2 steps, but the first
       regular traceback runs after 48 steps and only then yields the length.
       The path metrics of step 43 are gone by then and the slot never ends.
     - high
     - At block-2 step 43 the trellis stores which of states 0 and 8 is
       better and keeps the survivor window. For a length of 0 the final
       traceback runs from that step and state. At S=8 the packet closes
       only after about 32 us of further samples, which the interface
       document sets as a bus rule.
     - lengths case (three empty PDUs, one at S=8), played whole by bench run
       ``reset_each``
     - ``lengths`` passes
   * - S2
     - Symbol timing is fixed at the preamble. A 255-byte S=8 packet lasts
       17 ms, and 50 ppm of clock error moves the timing by 0.85 us (3.4
       samples), and the correlation of the 0011 and 1100 patterns collapses
       at the end of the packet.
     - high
     - Open. The rule that each slot tracks its symbol timing (early/late)
       is in the specification, but the tracking is not built.
     - test plan case: a 255-byte S=8 packet at +50 ppm and at -50 ppm of
       symbol clock error
     - not run
   * - S3
     - Resetting one side of a Gray-pointer FIFO left the live side's pointer
       in place. After release the reset side read old entries again (21
       words in the case worked) or the writer overwrote unread ones.
     - high
     - Each side's reset is synchronized into the other side and clears both
       pointers. Both sides refuse transfers until both are clear.
     - bench runs ``reset_each`` (resets swept in steps of a quarter
       ``clk_smp`` period and half a ``clk_fe`` period across the FIFO
       transfers) and ``reset_all``
     - both pass
   * - S4
     - After a reset of one domain its shadows came back at reset values,
       and the next toggle restored or lost the configuration depending on
       the toggle's parity.
     - medium
     - ``u_regs`` sees the end of each domain's reset through a synchronizer
       and reloads all shadows of that domain.
     - bench runs ``reset_each`` and ``regs``
     - both pass

Results of the covering runs so far:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - clock-controller simulation
     - passes its 10 checks on the RTL and on run 6's final netlist
   * - ``signoff run --early``
     - passes sdc, constrained and exceptions on the placed database (42
       exceptions over 19,706 endpoints)
   * - first synthesis
     - about 63,000 logic cells and 13,953 flops, twice the estimate of R9
       but within the size check. The core grows to 3.13 mm2
   * - first placement and route
     - global placement overflow estimate 8.2% of tiles. Run 6's global
       route has no overflow, and detailed routing no violation
   * - clock-tree trial
     - ``clk_trl`` 3.16 ns in ``func`` and 3.09 ns in ``shift`` against
       2.7 ns. The ``clk_fe`` tree is 0.07 ns over its 1.3 ns share, ``hclk``
       and ``clk_smp`` are met
   * - first clock tree with repair
     - ``clk_trl`` 3.11 ns and ``clk_fe`` 2.27 ns. Setup repair stopped at
       -3.32 ns (in ``u_bmu``), hold closed
   * - bench runs
     - every run passes on the RTL of commit 3b08cfa
       (``signoff run --only lock,design,bench``): ``workload``,
       ``stress``, ``saturate``, ``backpressure``, ``reset_each``,
       ``reset_all`` and ``regs``. The workload gives ``slot_cycles_per_bit`` 288.0 and ``busy_slots`` 8.
       The runs take about 51 s together against the 40 s aim

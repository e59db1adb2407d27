Eureka-DEMOD design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
faults they could show. Findings R1 to R9 come from the first review and S1 to
S4 from the second, after the first fixes. Their fixes are part of the
specification.

Findings C1 to C13 came out of the first routed layout and its whole sign-off
(run 6) and the checks around it, and C14 to C24 out of run 12 and the
reading of what had landed. The result column says how far each has got,
and run 17 closes all but the bench time of C23 and the router's antenna
rounds of C19. A fix that changes the architecture, as C1
does, gets the same review before it lands.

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
     - the saturate case in bench run ``offset``, with an assertion that no
       compared pair differs by 512 or more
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
       the north-west gap on a buffered trunk.
     - clock-tree trial on the first placement, then the insertion and skew
       script in each mode after each tree
     - continued as C2 and C14, and closed by run 17, in which every clock
       is within 2.7 ns and its skew limit in every mode at both corners.
       Earlier runs missed ``clk_trl``, and the tree builder's delay buffers, which lift the ungated registers to the
       units' gated branches, cost about 0.5 ns
       (``runs/clock_tree_options.rst``)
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
       only after five further steps of samples (up to 41.25 us), which the
       interface document sets as a bus rule.
     - lengths case (three empty PDUs, one at S=8), played whole by bench run
       ``reset_each``
     - ``lengths`` passes
   * - S2
     - Symbol timing is fixed at the preamble. A 255-byte S=8 packet lasts
       17 ms, and 50 ppm of clock error moves the timing by 0.85 us (3.4
       samples), and the correlation of the 0011 and 1100 patterns collapses
       at the end of the packet.
     - high
     - Each slot tracks its symbol timing (early/late), built in aacb0de
       under C8.
     - test plan case: a 255-byte S=8 packet at +50 ppm and at -50 ppm of
       symbol clock error
     - continued as C8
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
   * - C1
     - Routed with extracted wires, the one-cycle add-compare-select from
       ``u_acs.read_metric`` to ``write_metric`` misses setup by 2.27 ns
       (1,308 endpoints, TNS -400 ns), though it read about 0 after
       placement. The 160-bit word crosses up to two legs of about 800 um
       inside that cycle.
     - high
     - Transport cycles between the SRAM pins and the array. The read word is
       registered at the pins and again beside the array, and the new metrics
       beside the array and again at the pins. A slot's next read still waits
       for its write.
     - routed setup of the next whole sign-off, bench runs ``workload`` and
       ``offset``
     - RTL fix in 1ce30a2, reviewed below, and bench runs pass. The flow
       also places timing-driven, moves the SRAM pin registers and repairs
       on global-route parasitics. Run 10 (15f260d, flow changes only) reads
       +0.29 ns at global route against -1.22 ns in run 6
       (``runs/acs_routed_setup.rst``). Run 12 (aacb0de routed) meets setup
       in every mode at every corner, and global routing has no overflow
       once the band is 160 um wide (``runs/run12.rst``). Closed
   * - C2
     - ``clk_trl`` insertion is 3.24 ns in ``func`` and ``capture`` and
       2.90 ns from ``scan_clk`` in ``shift`` (run 6, routed), 3.35 ns after
       run 9's tree, against 2.7 ns. Ahead of the tree the pin leg, two tree
       buffers, the controller gate and the mux take 1.43 ns.
     - high
     - Clock-root design (``flow/clock_roots.tcl``,
       ``flow/clock_tree.tcl``). Controllers and muxes sit at the centre of
       their sinks' bounding box with the radio pin below. Pin legs and the
       ``scan_clk`` trunk are ``sg13g2_buf_16`` chains, one every 600 um.
       Every fast-domain register and SRAM clock pin has a leaf driver, with
       the unit gates copied per cluster of eight. The controllers' flops
       hang on their own ``sg13g2_buf_2`` off the tree, and the tree builder
       works on the four root nets only. The budget per leg is in the
       specification (Clock insertion delay).
     - ``scripts/clock_report.sh`` in every mode at both corners, after the
       tree and on the routed database
     - trial t7 on run 9's placement, placement parasitics: ``clk_trl``
       2.43 ns in ``func`` and 2.64 ns in ``shift`` at the slow corner, every
       clock within 2.7 ns and its skew limit in every mode at both corners,
       no delay buffers, controller flops at 0.63 ns
       (``runs/clock_root.rst``). Run 12, routed and extracted: insertion
       within 2.7 ns in every mode at both corners (worst 2.46 ns, ``scan_clk``
       at the ``clk_trl`` sinks in ``shift``), but ``clk_trl`` skew 0.60 ns
       against 0.5 ns at the slow corner. A tree with full clusters of eight
       was worse (``runs/run12.rst``). Insertion closed. Skew closed in run
       17, 0.345 ns (C14)
   * - C3
     - The ``rtl`` check of run 6 finds 8,590 of 13,241 registers whose next
       state differs from the RTL, and 449 RTL registers unpaired. It read
       the checkout's RTL, retimed since, against a layout of the older RTL
       of 3b08cfa.
     - medium
     - Judge the check again on a layout of the frozen RTL, and trace any
       difference that remains.
     - ``rtl`` and ``equiv`` checks of the next whole sign-off
     - closed. On run 12, a layout of the frozen RTL, both checks compare
       equal (``rtl`` 7 of 7 items, ``equiv`` 6 of 6), so run 6's figure came
       from the older layout
   * - C4
     - ``u_pm1``'s ``A_DOUT`` drives up to 88.7 fF against 64 fF, because the
       read registers sit away from the pins. Two gated-clock buffers
       (``clkbuf_0_u_acs.branch_clock``, ``clkbuf_0_u_bmu.f2_clock``) drive
       16 sinks against the kit's fanout limit of 8. The same run shows four
       pins at 2.60 ns slew against 2.51 ns and 15 test ports without a
       buffer before their logic (run 6).
     - medium
     - Read registers placed at the SRAM pins, as the first transport stage
       of C1. Gated branches built with the tree's fanout limit of 8, as part
       of C2. No fix is planned yet for the slew and port-buffer items.
     - ``electrical`` check of the next whole sign-off
     - run 12: capacitance and fanout are met, so the read loads and the
       gated-clock fanout are closed. Open: slew at the survivor SRAMs'
       ``A_ADDR`` up to 1.00 ns against 0.595 ns, where one buffered net
       takes each write address bit to three macros, and 12 test ports with
       no buffer. Both closed in run 17 (C16, C17)
   * - C5
     - Eight nets on Metal4 break the antenna rule, with a ratio up to 318.5
       against 200 (run 6). The flow left them to the ECO stage after fill,
       and that stage stops inside the tool.
     - medium
     - Diodes are inserted after detailed routing and before fill, in the
       main flow. Only decap cells are placed before detailed routing
       (``flow/decap.tcl``), leaving the narrower gaps free for diodes. The
       router's antenna repair then runs up to three passes, and fill comes
       last.
     - ``antenna`` check of the next whole sign-off
     - run 12: the router's repair inserted 8, 1 and 1 diodes in three
       rounds, and one net is left (ratio 222 against 200 on Metal2, at a
       gate copy's test enable). The first routing also showed that
       ``filler_placement`` cannot leave gaps free, and the hook now places
       the decap cells by row. Run 17: no antenna net left (C19). Closed
   * - C6
     - Test-mode timing of run 6. In ``shift``, setup -0.56 ns from
       ``u_ctl_fe.remaining`` to its own gate, output hold -0.34 ns on 55
       ``pkt_data`` outputs and removal -0.03 ns on ``trl_rst_n``. In
       ``func``, recovery -0.08 ns from ``u_rst_fe``. The same run also has
       hold misses from ``test_trl_pulses`` into ``u_ctl_trl.remaining``
       (-0.74 ns in ``capture``, -0.14 ns in ``shift`` at the fast corner)
       and at ``u_pm1``'s ``A_DIN`` in ``shift`` (-0.09 ns).
     - medium
     - Causes, from the clock-root trials and run 10. The controller flop
       sat behind 21 delay buffers (2.61 ns) while its gate was clocked at
       0.55 ns. The ``hclk`` port registers were clocked well ahead of the
       mean ``scan_clk`` arrival that the budgets count from. The reset
       synchronizers hung late on the register tree. The pulse counts cross
       from ``scan_clk`` to the raw radio clocks with a max-delay bound but
       no hold exception. Fixes: the controller flops hang on their own
       buffer off the tree, and the gate enable stays combinational. The
       longest leg of the ``scan_clk`` trunk now ends at the ``hclk`` root,
       which sets those registers near the mean. Every register sits at one
       tree depth, and the reset synchronizers at their domains' centres.
       ``capture.sdc`` and ``shift.sdc`` give ``scan_clk`` to ``clk_fe`` and
       ``clk_trl`` a ``set_false_path -hold``, as ``func.sdc`` does, because
       the counts are static during a pattern.
     - ``slack`` check in ``shift`` and ``capture`` at both corners, and the
       controller and four-state simulations if the controller changes
     - at the tree on run 9's placement, placement parasitics: gate enable
       +3.67 ns in ``shift`` (t6, before repair), output hold in ``shift``
       +0.08 ns (t6), removal +0.12 ns (t6), recovery +1.04 ns (t7), worst
       ``shift`` hold at the fast corner +0.06 ns (t7, run 9 -0.20 ns).
       Capture hold misses by 0.010 ns at the fast corner (``smp_i[6]``).
       Run 10, with the old roots, read -0.31 ns of output hold in ``shift``
       and -0.63 ns on the pulse counts before the exception. Run 12,
       routed: every setup, hold, recovery and removal item is met in
       ``shift`` and ``capture`` at all three corners except output hold at
       ``hrdata[23]`` in ``shift`` at the fast corner (-0.008 ns, 1 of 79
       ports). Run 17 meets every hold, that port too (C15). Closed
   * - C7
     - The crossing entries for 14 crossings in ``func`` and 16 in
       ``capture``, and the ``[[allow]]`` rows for ``hreadyout``, ``hresp``
       and six unread AHB inputs, were added after run 6's sign-off and have
       not been judged.
     - medium
     - None needed in the design. The entries are judged in the next whole
       run.
     - ``crossings`` and ``structure`` checks of the next whole sign-off
     - closed. Run 12's sign-off passes ``crossings`` (14 of 14 items) and
       ``structure`` (7 of 7)
   * - C8
     - S2. Symbol-timing tracking is not built.
     - high
     - Early/late tracking in each slot, built in aacb0de. A slot counts
       sign changes off the symbol boundary and, at +16 or -16, drops a
       sample or ends a step one position early (specification, Trellis).
     - bench run ``drift`` (``make long-packet``), the S2 test plan case
     - done. ``drift`` decodes its 255-byte S=8 packets at +50 and -50 ppm
       exactly on the frozen RTL. On the RTL before the closure changes it
       fails, with data word 54 of the +50 ppm packet wrong and ``crc_ok`` 0.
       Scratch runs also decoded S=8 at 0 and +100 ppm and S=2 at +50 and
       -50 ppm
   * - C9
     - The discriminator's 16-bit offset accumulator wraps for a mean input
       beyond about 31 LSB, so a large carrier offset makes the offset
       estimate jump to the other sign.
     - low
     - The accumulator saturates at -32,256 and +32,255, which holds the
       offset between -31 and +31 LSB (specification, Discriminator). Built
       in aacb0de.
     - stream 5 of the saturate case, played whole by bench run ``offset``
     - done. After 320 symbols at 48.5 LSB hold the accumulator at its
       limit, the packet at a mean of 32.5 LSB decodes exactly on the frozen
       RTL. On the RTL before the closure changes the accumulator wraps and
       the packet is lost
   * - C10
     - Stream 11, the spare, is discriminated but nothing reads its result,
       so its history and offset cells serve no function.
     - low
     - Spare samples are accepted on the bus and dropped before the
       discriminator. Built in aacb0de: ``u_smp`` drops tag 11 in its
       register stage without counting it, and the discriminator keeps
       eleven histories and accumulators behind 22 clock gates.
     - the packet on tag 11 in bench run ``offset``, the tag-11 words
       during a ``clk_fe`` reset in bench run ``regs``, and the synthesized
       cell count
     - done. The tag-11 packet gives no word and no count, and in ``regs``
       ``CNT_OVERFLOW`` rises by 24 for the words of tags 3 and 9 alone. On
       the RTL before the closure changes ``regs`` fails with a rise of 72,
       because the 48 spare words were counted too. Run 11's synthesis gives
       60,656 standard cells. The saving alone was not measured, because the
       same freeze added the tracking
   * - C11
     - The workload gives each BLE stream one long S=2 packet, so slot
       release and reallocation are not in ``slot_cycles_per_bit``.
     - medium
     - The workload is rebuilt with back-to-back S=2 packets on all eight BLE
       streams and the three 802.15.4 streams busy.
     - bench run ``workload`` (``slot_cycles_per_bit``, ``busy_slots``)
     - done. The workload has 16 BLE and 6 802.15.4 packets over 1,826 us,
       and each of slots 0 to 7 is released and allocated again inside the
       steady spans of the other four. It gives ``slot_cycles_per_bit`` 288.0
       (288.02 to 288.14 per context over 352 to 384 steady bits) and
       ``busy_slots`` 8, in a window from about 1,045 us to 1,222 us. The
       nine bench runs now take 79 s on a loaded machine against the 40 s
       aim
   * - C12
     - The mutants check catches 23 of 30 against a bar of 26 (control 15 of
       20, bar 14).
     - medium
     - A better test through the ports for each survivor. A survivor that no
       port test can catch stays listed with its reason. The design is not
       changed for a mutant.
     - ``mutants`` check
     - run 12: 25 of 30 against 26, and 18 of 20 in control against 14. The
       new cases catch mutants 29 (the play above the thresholds), 92
       (``capture``), 101 and 108 (``workload``). No port test can catch
       the survivors 4, 8, 16, 18 and 28, or 93 and 109 in control, and the
       specification (Verification, Testbench) gives each reason. Run 17:
       26 of 30 and 18 of 20 by the design's own bench (C21). Closed
   * - C13
     - The layout picture draws every standard cell in one colour, so the
       floorplan cannot be judged against the data flow.
     - low
     - Cells coloured by unit from their instance names, with a legend.
     - ``make layout-picture`` on runs 6 and 9
     - done. ``runs/placed.png`` shows run 12's placement coloured by unit,
       with the path-metric read and write registers, macros, pins and a
       legend, and the README shows it
   * - C14
     - ``clk_trl`` skew is 0.60 ns routed in run 12 against 0.5 ns (0.42 ns on
       placement parasitics). The earliest pins are the SRAM clock pins, which
       have a leaf buffer and no stand-in for a gate, and the latest are
       gated leaves that spread along the band.
     - medium
     - SRAM leaves behind the same gate stand-in as an ungated leaf
       (ea3fb76), and leaves wider than 120 um driven by ``sg13g2_buf_8``
       (6ed41a6). Leaves bounded in span were tried and dropped, because the
       extra gate copies deepened the tree.
     - tree trials (``runs/clock_skew_trials.rst``), clock report on the next
       routed run
     - tree trials on placement parasitics: 0.42 to 0.38 ns with the SRAM
       stand-in, 0.39 to 0.35 ns with the wide leaves. Run 14 (faf2b02, SRAM
       stand-in) routed, flow extraction: 0.394 ns. Run 13 (ea3fb76) routed:
       0.404 ns. Run 17 (f64a18e, both fixes) routed: 0.345 ns, and every
       clock within its insertion and skew limits in every mode at both
       corners (worst insertion 2.308 ns). Closed
   * - C15
     - The flow repairs hold against the flow SDC alone, so the output hold
       of ``hrdata[23]`` in ``shift``, which only the test-mode SDCs time,
       misses by 8 ps (run 12).
     - medium
     - The flow SDC adds the test-mode budgets of every data port against
       ``scan_clk``, so the flow's own repairs after the tree and at global
       route see them (ea3fb76).
     - ``slack`` check in every mode
     - run 13: every port meets hold in every mode at every corner. Run
       17: every hold met in every mode at every corner, +0.020 ns at worst.
       Closed
   * - C16
     - Survivor SRAM ``A_ADDR`` slew is 1.00 ns against 0.595 ns (run 12).
       The flow repaired these pins to 1 ns, the library's default limit,
       since the kit gives the 0.595 ns limit on the bus as a whole.
     - medium
     - A buffer at the pin for every SRAM input on a shared net (ea3fb76),
       then also on a net far from its driver (faf2b02).
     - ``electrical`` check
     - run 13 (shared nets only): survivor macros met, three ``u_pm1``
       address pins at up to 0.78 ns. Run 14 (faf2b02) routed, flow
       extraction: every SRAM input at or below 0.15 ns. Run 17: electrical
       met, SRAM input slew 0.164 ns at most. Closed
   * - C17
     - 12 test ports meet logic with no buffer, because the flow buffers the
       ports before the scan chains are stitched (run 12).
     - low
     - A buffer at every signal port after stitching (ea3fb76). Run 13 showed
       that the new net must stay on the logic side, since the netlist names
       a port's net after the port (2c295cb).
     - ``electrical`` and ``structure`` checks
     - run 13: electrical met for the ports, but structure, equivalence and
       rtl failed on the port nets. Run 17: structure, equiv and rtl pass,
       and no port meets logic without a buffer. Closed
   * - C18
     - The SRAMs ask for up to 0.37 ns of hold, and their routed clock
       arrives later than global routing estimates. Run 13 misses hold at
       seven ``u_pm1`` write-data pins by up to 21 ps at the fast corner.
     - medium
     - 100 ps more hold uncertainty at the SRAM clock pins in the flow SDC
       (6ed41a6).
     - ``slack`` check
     - run 17: every SRAM input meets hold at the fast corner, and the
       worst hold of the block is +0.020 ns (``shift`` fast). Closed
   * - C19
     - One antenna net is left after three rounds of repair in the router
       (run 12), and each round costs a routing pass.
     - low
     - A repair with a 20% margin at global route (ea3fb76).
     - ``antenna`` check, router log
     - run 13: antenna clean, but the router still made three rounds (8, 3
       and 1 diodes), since the margin repair found no net within 20%. Run
       17: antenna clean after two rounds (12 and 3 diodes). Closed for the
       check, open for the run time
   * - C20
     - One M2.b marker between the south pins ``clk_smp`` and ``smp_rst_n``
       (run 12), set 0.48 um apart because two roots asked for one spot.
     - low
     - Both pin hooks keep a moved pin 2 um from every other south pin.
     - ``drc`` check
     - run 13: DRC clean. Closed
   * - C21
     - The mutants check catches 25 of 30 against 26.
     - medium
     - The thresholds run plays at the lowest clean preamble level. Each
       survivor was run with the test in the specification (Verification,
       Testbench).
     - ``mutants`` check
     - 26 of 30 and 18 of 20 on 0f00909. A release run counts only the
       design's own bench, so f64a18e moves the test-mode runs into it. Run
       17 and its release run: 26 of 30 and 18 of 20. Closed
   * - C22
     - A layout judged after a rename step, built on two flow commits, is not
       one build of one commit.
     - medium
     - ``make signoff`` builds and judges one commit from an empty build
       folder at one thread count and writes the wall time of each stage. The
       rename step is gone.
     - run 13
     - run 13 (ea3fb76, 10 threads): flow and views 1 h 54 min, sign-off run
       1 h 11 min (``runs/run13.rst``). Run 17 (f64a18e) ended ``SIGNOFF
       PASS`` (``runs/run17.rst``). Closed
   * - C23
     - The bench runs take 59 s against the 40 s aim, and every mutant
       repeats them.
     - low
     - Waits end on the last packet word. The runs cover one case each, and
       the simulator costs the same per microsecond busy or idle.
     - ``bench`` check
     - 9.04 ms simulated, 41 s by the bench check on a loaded machine
       (44 s in run 13). With the two test-mode runs in the design's own
       bench, 58 s in run 17. Open, with its reason in the specification
   * - C24
     - The run records give no worst path per clock and mode, so a reader
       cannot see where the slack of a run goes.
     - low
     - ``scripts/worst_paths.sh`` reports the worst setup path into each
       clock at the slow corner and the worst hold path at the fast corner,
       in each mode, on sign-off's extracted parasitics, and ``make signoff``
       runs it.
     - run record
     - run 13's excerpt is in ``runs/run13.rst``, run 17's in
       ``runs/run17.rst``. Closed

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
   * - trees of runs 6 and 9
     - ``clk_trl`` 3.24 ns routed in run 6 and 3.35 ns placed in run 9.
       ``scan_clk`` at ``clk_fe`` 2.88 ns in run 9. The others are within
       2.7 ns
   * - clock-root trials on run 9's placement
     - t7: every clock within 2.7 ns and its skew limit in every mode at both
       corners, ``clk_trl`` 2.43 ns in ``func`` and 2.64 ns in ``shift``
       (slow corner, placement parasitics)
   * - run 10
     - +0.29 ns at the add-compare-select and no overflow at global route,
       not routed in detail
   * - run 11, synthesis and floorplan
     - 60,656 standard cells and 14,006 flops from the frozen RTL (aacb0de),
       die 2,163.84 x 1,557.36 um
   * - whole sign-off of run 6
     - DRC, LVS, IR drop (0.12%), routing, grid, power, equivalence,
       gate-level simulation and the planted faults pass. Slack, electrical,
       antenna, crossings, structure and rtl fail (C1 to C7)
   * - bench runs
     - all nine runs pass on 15f260d (the CI function run on 7bbbe38),
       with ``slot_cycles_per_bit`` 288.0 and ``busy_slots`` 8. They take
       53 s together against the 40 s aim. Every run passes on aacb0de as
       well
   * - run 17, one ``make signoff`` of f64a18e
     - ``SIGNOFF PASS`` (30 checks) in every mode at the slow, typical and
       fast corners, and every own check passes on the final netlist. The
       eleven bench runs pass on the RTL and on both netlists
       (``runs/run17.rst``)

Review of the transport-cycle change
------------------------------------

The C1 fix changes the trellis step of the architecture, so it had the same
review: a reviewer who had only the requirements and the changed part of the
specification worked these cases through it edge by edge. Edge D registers a
decision, reads are sampled on D+1 and writes on D+6.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 38

   * - case
     - result
     - severity
     - fix
   * - read and write alternation on the single-port macros (read command at
       D, write command at D+5, never on a decision edge)
     - passes
     -
     -
   * - the in-flight register at ``SLOTS`` = 17 to 20: the text called it 16
       bits, and a step of slot 19 decided two cycles after the last would
       read the word before its write and lose a step
     - fault in the text
     - medium
     - the register has one bit per slot (``SLOTS`` bits in the RTL); the
       text no longer gives a width
   * - one slot twice back to back (block-2 replay), and two slots
       alternating at the head
     - passes; the text gave the cost of a pair as one idle decision
     - low
     - the throughput paragraph now gives two idle decisions (four cycles)
       per pair and the worst case of one step in six cycles
   * - a seed followed by the slot's first step, and a step and a seed of
       different slots in either order
     - passes
     -
     -
   * - a step of slot s while an engine reads slot s's rows on port B
     - passes: the write plan is still three edges ahead of the write
     -
     -
   * - step event, step count and plan against the write
     - passes, each relation shifted by two edges
     -
     -
   * - which op kinds drive each late op-stage signal (a seed or a discard
       reaching op 3 to op 5)
     - gap in the text
     - low
     - the RTL drives ``step_valid``, ``plan_valid`` and the event from step
       ops only, and the write command from steps and seeds
   * - ``trl_rst_n`` in mid-pipeline, and ``fe_rst_n`` alone with a step in
       flight
     - passes
     -
     -
   * - timing legs: pins to array, array to write register, write register
       to pins, each one cycle between adjacent edges
     - passes
     -
     -

The bench does not bring one slot's steps within six cycles, nor a port A
write and a port B read of one row on one edge, so the in-flight rule and the
plan timing rest on this review and on reasoning. Temporary probes in a copy
of the bench saw no slot decided within six cycles of its previous
operation.


Release 1.1
-----------

Release 1.1 adds the counter-clearing snapshot asked for by a change request
from firmware, and mends three faults of release 1.0 that were found through
the ports and by reading the reset crossings (E9 to E11). The RTL freeze is
lifted for these changes alone. The change request adds one ``hclk`` flop and
a restart term to each of the twelve counters and leaves the architecture as
it is. We worked its cases through the plan before the RTL: a clearing write
while a snapshot is in flight, a domain reset and ``hresetn`` during a
clearing snapshot, a counter at 0xFFFF, an event at the copy edge and
back-to-back clearing snapshots. The outcomes are in the interface document,
and E1 and E2 record what they turned up. E3 to E6 are findings on release
1.0 that this release carries, and E7 and E8 findings of the ECO runs that
first put the change request into release 1.0's routed database (runs 18 to
21). The FIFO mend of E11 adds synchronizer flops on both sides of all three
FIFOs, in every clock domain, each needing a leaf of its tree and a place in
a scan chain, so release 1.1 is laid out anew from its RTL with release
1.0's flow. The ECO scripts and patches stay in ``flow/`` and ``eco/`` and
run at commit 453e352. E12 collects six places where the documents left an
outcome to be guessed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - E1
     - Change request: firmware reads the counters once per reporting
       interval and wants that interval's events, without subtracting
       snapshots or meeting the 16-bit saturation over a long uptime.
     - medium
     - ``SNAPSHOT`` bit 1 makes an accepted snapshot restart the counters of
       each domain that takes it at its copy edge. ``ID`` reads 0x4544_0101
     - bench run ``clear``, four planted faults
     - ``clear`` passes on the new RTL and fails on 1.0's, and each planted
       fault fails it. The ECO runs 18 to 21 are recorded in
       ``runs/run18.rst`` and ``runs/run20.rst``. Run 25, the layout of
       release 1.1, passes ``clear`` on both netlists and catches every
       planted fault in a passing sign-off. Closed
   * - E2
     - ``hresetn`` clears the clear flag asynchronously to the domains. A
       domain whose copy edge meets the reset can restart some counter bits
       and not others.
     - low
     - none in the logic, as for the configuration hold registers of 1.0.
       The interface tells firmware to discard the first reading after
       ``hresetn``
     - interface, "Where requests meet"
     - stated, not testable through the ports
   * - E3
     - A checkout of main as delivered carries no tag, so a release named by
       its tag alone cannot be found.
     - low
     - the README names each release by its commit, and the tag stays
     - README
     - done
   * - E4
     - The netlist read-back gave 81,581 instances in run 17 against 216,654
       in run 12, and sign-off records 128,042 synthesized cells against a
       planned 63,000 logic cells.
     - low
     - none needed. Each figure counts something else: the read-back counts
       the netlist without physical-only cells, run 12 counted its database
       with fill and decap, and ``synth_cells`` includes ABC's 67,386
       buffers. The integration notes give each count by kind
     - ``make cell-counts`` on run 17
     - done
   * - E5
     - A netlist run of ``capture`` whose held checks miss flushes the chains
       and then still judges the shifted port, so it would fail.
     - low
     - the run ends unjudged after a passing flush
     - bench run ``capture`` on a final netlist with the flush forced
     - on release 1.0's final netlist, from all ones and from a random
       start, the run passes after the flush. Without the change it
       reported a context beyond the last after ``BENCH PASS``. Closed
   * - E6
     - The bench runs take 58 s against the 40 s aim.
     - low
     - none found that keeps every case and check (C23)
     - ``bench`` check
     - 106 s for the twelve runs in run 25's sign-off and 144 s in run 26's,
       where ``offset`` also plays the floor case. ``acquisition``,
       ``noise`` and ``offset`` take half of it (specification,
       Verification). Open
   * - E7
     - Run 18's ECO reused routed nets whose random values equalled the new
       cone's, and one net of the register read multiplexer differed in a
       few address states: ``u_regs.hrdata[0]`` failed equivalence.
     - high
     - a routed net is reused on equal random values only when both cones,
       simulated on every state of their inputs together (20 at most),
       agree (``flow/eco_cones.py``)
     - ``equiv`` of sign-off on the ECO's final netlist
     - run 20: 19 value hints refuted by that simulation and dropped,
       ``equiv`` passes. Closed
   * - E8
     - Run 18's ECO missed setup by 0.568 ns on a counter bit, with new
       cells placed at the mean of far routed drivers; run 19's, placed at
       their registers alone, crowded and did not route. Run 20 left two
       routed drivers at nine loads, each with one new load.
     - high
     - new cells at the mean of every pin they join, registers counted four
       times; fill freed in proportion; new loads behind buffers, with the
       nearest routed loads where the new ones alone are not enough
       (``flow/eco_patch.tcl``)
     - ``slack``, ``electrical`` and ``routing`` of sign-off; the patch's
       paths at placement
     - run 20: slack met in every mode at every corner, routed in four
       passes; fanout fixed in run 21 (``runs/run20.rst``)
   * - E9
     - A clean S=2 packet on stream 1 at amplitude 300, with its symbol
       boundaries half a sample after the sample instants, is lost. The lock
       starts at phase 0 and is confirmed twice, then from preamble symbol 64
       the timing phase moves between 0 and 1, and each detection on the
       other phase replaces the lock while ``Q`` still rises, until the
       preamble ends. At 17 dB a lock kept one sample off matched the address
       and decoded a false length.
     - high
     - a detection on the sample before or after a coded-bit boundary
       confirms the lock as one on the boundary does, and two such
       confirmations in a row on one side move the lock to that phase
     - bench runs ``acquisition`` (40 packets at symbol timings 0 to 0.95 of
       a sample, with and without +-40 kHz) and ``noise`` (30 packets at
       17 dB), ``scripts/acquisition_sweep.sh``
     - on the RTL before the mend the timing case loses one packet and
       decodes another wrongly, and the noise case loses one packet (draw 53,
       one of six draws in 129 that lost or spoiled a BLE packet). Both pass
       after it, on the RTL and on both netlists of run 25
   * - E10
     - A packet 150 us after a cut-off transmission on its stream is lost.
       The fragment leaves a lock confirmed twice at quality 118, the new
       packet's detections fall two symbols off its boundaries with ``Q`` no
       higher, and a stray detection on an old boundary confirms it again
       for another 80 coded bits. A packet's own coding indicator and TERM1
       leave the same kind of lock.
     - high
     - a new detection must exceed the lock quality less the number of
       coded bits since the lock's last confirmation, so a lock that its own
       packet no longer confirms gives way within a few coded bits
     - bench run ``acquisition`` (a packet 150 us after a fragment of 8 to
       47 coded bits on each BLE stream)
     - all eight packets lost before the mend, all delivered after it, on
       the RTL and on both netlists of run 25
   * - E11
     - A reset of one domain alone, asserted between two edges of the other
       side's clock, clears that side of a FIFO at once: ``rd_valid``,
       ``rd_data`` and ``wr_ready`` change between its edges, so the port
       register of ``u_trl2h``, the head register of ``u_fe2trl`` or the
       input registers of ``u_disc`` can load a mix of two entries or go
       metastable. The crossing check passed only through waivers of the
       four reset pins.
     - high
     - each side of a FIFO runs only while its own domain is out of reset
       and it sees the other domain out of reset through a two-flop
       synchronizer on its own clock, then takes over the pointer of the
       side in reset. The reset crossing entries now name only the
       synchronizers of each pin's own domain
     - ``scripts/run_fifo_reset_sim.sh`` (each reset alone at four points
       between the other clock's edges, every handshake and loaded register
       watched), ``crossings`` of sign-off with the narrowed entries
     - before the mend the FIFO test reports 52 changes between edges and
       the narrowed entries leave 12 crossings unlisted on the synthesized
       netlist. After it both pass there, and ``crossings`` passes on the
       final netlists of runs 23 to 25
   * - E12
     - Six places in the interface and specification left an outcome to be
       guessed: the ``STATUS`` read after a write, the clean 802.15.4 score
       between chip boundaries, the signed ``Q`` compare, the order of owed
       aborted status words when the reset ends first, ``scan_en`` when
       entering test mode and the capture pulses of the slow domains, and
       the packet latency.
     - low
     - each is stated where a reader would look
     - the documents
     - done


Release 1.1.1
-------------

Release 1.1.1 mends one fault of release 1.1, found through the ports: clean
BLE packets lost after a quiet stretch on their stream (F1). The RTL freeze is
lifted for this change alone. It changes the offset-removal rule of ``u_disc``
and adds 23 registers to it (a flag beside the sample through the arctangent
and a second accumulator step, 22 flops after synthesis), so release 1.1.1 is
laid out anew from its RTL with release 1.1's flow. Before the RTL we computed
the mean of the estimate's input on rounded Gaussian floors of 1 to 32 LSB
with the threshold at 64, 128 and 256, in a scratch model of the documented
arithmetic that was not kept, and reasoned through a silent stream, the
saturating tone of the ``saturate`` case, the 802.15.4 SHR and a carrier too
weak to pass the threshold. At 128 no floor moved the mean by more than 0.25
LSB. The limit for weak carriers is stated in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - F1
     - Stream 0 carries 1 ms of a rounded Gaussian floor of 1 LSB per
       component, then a clean S=2 packet at -35 kHz. The offset estimate
       averages the angles of the floor's small vectors, which read positive
       (a 180-degree step always gives +127), climbs to several LSB, and
       leaves a residual of about -9 LSB at the first preamble sample. The
       detections alternate between two sample phases, no lock is confirmed
       twice, and the address never matches.
     - high
     - a sample whose products stay below 128 (``m < 128``) counts as 0 in
       the estimate, so it decays towards 0 on a quiet stream as on a silent
       one. ``disc_freq`` is unchanged
     - bench run ``offset`` (the ``floor`` case: 1 ms of a 1, 2 or 4 LSB
       floor on every stream, then an S=2 and an S=8 packet per BLE stream
       within +-40 kHz), part ``floor`` of ``scripts/acquisition_sweep.sh``
       (64 packets after each floor)
     - before the mend the floor case loses two packets and decodes two
       others wrongly, and the sweep requests 72% of the packets after a
       1 LSB floor and 95% after a 2 LSB floor at the right sample. After it
       every packet is exact and every request right, and the ``offset`` run
       passes on the RTL and on both netlists of run 26

Run 26: release 1.1.1 signed off
================================

Run 26 is ``make signoff NUM_CORES=12`` in a clean clone of 8059407 with an
empty build folder and an empty ``HOME``. It lays out the RTL of release 1.1.1,
whose only design change is the offset-removal rule of ``u_disc`` (review row
F1), with release 1.1's flow.

Cause and fix
-------------

Clean BLE packets were lost when their stream had carried only a low noise
floor before them. The discriminator averaged ``raw`` over every sample, and
the phase steps of vectors one or two LSB long come mostly from the rounding
of the sample lattice. They read positive on average, because a 180-degree
step always gives +127 and the mirrored small steps do not cancel. In a
scratch model of the documented arithmetic, rounded Gaussian floors of 1, 2
and 4 LSB per component gave a mean ``raw`` of +11.4, +5.9 and +2.3 LSB. On
1 ms of a 1 LSB floor the estimate therefore sits several LSB high when the
next preamble comes, and on the release 1.1 RTL the floor case below loses
packets.

A sample whose products stay below 128 (``m < 128``) now counts as 0 in the
estimate, which therefore decays towards 0 on a quiet stream as it does on a
silent one. ``disc_freq`` is unchanged. The flag rides beside the sample
through the arctangent, and the accumulator gets a step of its own, so
``u_disc`` grows by 23 registers, 22 flops after synthesis. Before the RTL we
computed the mean of the estimate's input on rounded Gaussian floors of 1 to
32 LSB in a scratch model of the documented arithmetic. With the threshold at
128 no floor moved it by more than 0.25 LSB, and a steady carrier passes from
an amplitude of 13.5 LSB.

.. list-table::
   :header-rows: 1

   * - test
     - release 1.1 RTL
     - release 1.1.1 RTL
   * - bench case ``floor`` (16 BLE and 3 802.15.4 packets after 1 ms of a
       1, 2 or 4 LSB floor)
     - 2 BLE packets never delivered, 2 decoded wrongly, ``CNT_AA_MATCH`` 14
       of 16
     - 19 of 19 exact
   * - acquisition sweep, 64 packets after a 1 LSB floor
     - 72% requested at the right sample
     - 100%
   * - the same after a 2 LSB floor
     - 95%
     - 100%
   * - the same after a 4 LSB floor
     - 100%
     - 100%

The sweep's noise rows moved by one packet at most. In the default run, 11 dB
at any timing went from 73% to 70% at the right sample (one packet of 30), and
every other figure of the specification's table is unchanged. With
``--packets 240`` and seeds 2000 and 3000 the 11 dB grid shares went from 62%
and 54% to 62% and 56% at the right sample, and from 84% and 80% to 84% and
82% within one sample. 32 dB and 17 dB stayed at 100% in every run.

The floor case first went in as a thirteenth bench run, which the sign-off
list does not allow. It now plays after the saturate case in one run,
``offset``, and sign-off's mutants, coverage and bench checks on that list,
run by hand before the layout, found the same six survivors as release 1.1.

Flow
----

A first clone of e172505 was stopped during placement, after 11 minutes, to
lay out the commit that holds the twelve-run list. The flow and views of run
26 took 1 h 15 min:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 1:52
   * - floorplan and global placement
     - 4:44
   * - resize and detailed placement
     - 1:08
   * - clock tree and its repair
     - 3:05
   * - global routing with repair and antennas
     - 7:58
   * - detailed routing with one antenna round
     - 33:15
   * - fill, merge and final report
     - 7:02

Synthesis gave 129,911 cells (61,691 logic cells) against 130,544, and the
outline came out at 2,168.64 x 1,561.14 um, 0.48 um narrower than run 25's.
Global routing had no overflow (Metal2 56.1%, Metal3 51.6%, Metal4 12.4%,
Metal5 10.2%). The router reached 0 violations in five passes (19,354, 3,760,
3,122, 28, 0), then found 3 antenna nets, inserted 3 diodes and routed clean
again in four passes.

Sign-off
--------

The sign-off run took 1 h 37 min and ended

::

    SIGNOFF PASS eureka_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

``lock`` had nothing to compare in the clone, and ``record`` wrote the run's
figures to ``runs/signoff.csv`` (committed in bd617af). Both are judged by the
release run. Its own figures:

.. list-table::
   :header-rows: 1

   * - check
     - run 26
     - where
   * - setup
     - +0.184 ns
     - ``func`` and ``capture``, slow corner, ``u_slot.slot_busy[0]`` to
       ``u_bmu.fill[8]``
   * - hold
     - +0.016 ns
     - ``shift``, fast corner, ``u_smp_fifo.wr_gray[2]`` to
       ``u_smp_fifo.g_sync[2].u_wr_to_rd.stage[0]``
   * - output hold
     - +0.024 ns
     - ``shift``, fast corner, ``hrdata[29]``
   * - removal
     - +0.004 ns
     - ``capture``, fast corner, ``hresetn`` to ``u_rst_h.stage[1]``
   * - clock slew
     - 108.1 ps (limit 150)
     - typical corner, ``u_acs.write_metric[97]``
   * - static IR drop
     - 0.18% VDD (2.17 mV), 0.09% VSS
     - at 99.7 mW of workload power, typical corner
   * - bench
     - 12 of 12 runs, 144 s
     - 288.0 cycles a bit, 8 busy slots
   * - gate-level simulation
     - 24 of 24
     - each run from three random starts and all ones, on both netlists
   * - coverage
     - 99.4% lines, 98.2% branches
     - 2,368 of 2,383 lines, 875 of 891 branches
   * - mutants
     - 26 of 30, 18 of 20 in control
     - survivors 8, 17, 18, 28, 93, 110 (105 set aside by rule)
   * - rtl
     - 14,548 registers and 73 outputs proved equal
     - with ``scan_en`` low
   * - faults
     - 6 of 6 caught
     -
   * - DRC, LVS, antenna, routing
     - clean
     - SRAMs as the kit's black boxes, density not checked

The removal slack of 4 ps is the capture-mode release of ``hresetn`` at the
``hclk`` reset synchronizer, whose clock in capture is ``scan_clk``. It is
met, and it is the thinnest margin of the run. ``hold_slack_ns`` in
``runs/signoff.csv`` records it, since sign-off counts removal with hold. On
the final netlist the ``offset`` run took about 22 minutes a start, about as
long as ``noise``.

All own checks passed beside it:

::

    PASS scan_shift (204 s)
    PASS four_state (23 s)
    PASS controller_netlist (43 s)
    PASS fifo_reset (33 s)
    PASS long_packet (416 s)
    PASS clock_report (138 s)
    own checks: 0 failed

The scan chains hold 2,392, 2,393, 2,140, 2,141, 2,141, 2,141, 435 and 307
flops. The clock report gives a worst insertion of 2.413 ns (``scan_clk`` at
the ``clk_trl`` sinks in ``shift``, slow corner), ``clk_trl`` 2.305 ns in
``func``, and skews of 0.427 ns in ``clk_trl`` and 0.300 ns in ``clk_fe`` at
the slow corner. Placed utilization is 53.6% of the core less macros.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 25 (1.1)
     - run 26 (1.1.1)
   * - worst setup slack
     - +0.310 ns
     - +0.184 ns
   * - worst hold or removal slack
     - +0.039 ns
     - +0.004 ns
   * - worst insertion delay
     - 2.388 ns
     - 2.413 ns
   * - ``clk_trl`` skew, slow
     - 0.423 ns
     - 0.427 ns
   * - die
     - 3.386 mm2
     - 3.386 mm2
   * - cell area, without macros
     - 1.569 mm2
     - 1.569 mm2
   * - registers proved equal to the RTL
     - 14,525
     - 14,548
   * - workload power
     - 99.4 mW
     - 99.7 mW
   * - VDD drop
     - 0.20%
     - 0.18%
   * - bench runs
     - 12, 106 s
     - 12, 144 s

The 23 new registers are those of ``u_disc``. Every other change comes from
a new synthesis and placement of nearly the same netlist. The worst setup
path moved from one ``u_bmu`` endpoint to another, and the bench takes longer
because the ``offset`` run now plays the 2.76 ms floor case after the saturate
case.

Views against release 1.1
-------------------------

``make compare-views`` of run 25's views against run 26's gives:

::

    LEF: differs in 312 lines
      -  SIZE 2169.12 BY 1561.14 ;
      +  SIZE 2168.64 BY 1561.14 ;
    pin order: differs in 298 lines
    SDC func: differs in 604 lines
    SDC shift: differs in 708 lines
    SDC capture: differs in 708 lines
    Liberty slow: 184 pins (0 added, 0 removed), 540 arcs (0 added, 0 removed)
      pins with another direction or capacitance: 174
      largest change of a table value: 1.4628 ns (('scan_en', 'clk_trl', 'setup_rising', ''))
    Liberty fast: 184 pins (0 added, 0 removed), 540 arcs (0 added, 0 removed)
      pins with another direction or capacitance: 175
      largest change of a table value: 0.6168 ns (('scan_en', 'clk_trl', 'setup_rising', ''))

Every pin and arc stays. The outline, the pin positions, most input
capacitances and the SDCs' ``-reference_pin`` registers change, so the SoC
must take the LEF, Liberty, SDC and pin order of release 1.1.1 together.

Release run
-----------

The release run is ``signoff run signoff/eureka_demod.toml --release -j 10``
on run 26's build, from the clone moved to fcb12cd (the documents of this
run on top of bd617af, which took run 26's recorded figures), with the
locked limits beside it. It took 1 h 48 min, beside a CI run, and ended

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS eureka_demod: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal those of run 26's sign-off run, except the bench time
(157 s against 144 s). DRC ran without the kit's extra rules, as sign-off
does for a release of over 10,000 cells, and run 26's own sign-off ran them
and passed. fcb12cd is release 1.1.1, with the tag ``v1.1.1``. A CI run of
bd617af (the design, bench and flow of fcb12cd) in a fresh clone with an
empty ``HOME`` at 2 and 3 threads, beside the release run, passed all six
steps (mutants 26 of 30 and 18 of 20).

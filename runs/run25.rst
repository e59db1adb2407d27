Run 25: release 1.1 signed off
==============================

Run 25 is ``make signoff NUM_CORES=12`` in a clean clone of ae129b4 with an
empty build folder and an empty ``HOME``. Its design and flow are those of
run 24 (1a517b7). The later commits changed the bench (the request case of
f834af2), documents and run records only.

Flow
----

The flow and views took 1 h 13 min, with nothing else of weight on the
machine for most of it.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 1:38
   * - floorplan and global placement
     - 5:18
   * - resize and detailed placement
     - 1:12
   * - clock tree and its repair
     - 3:25
   * - global routing with repair and antennas
     - 7:10
   * - detailed routing with one antenna round
     - 32:26
   * - fill, merge and final report
     - 6:38

Every step repeated run 24 at the same thread count. Global routing had no
overflow (Metal2 55.8%, Metal3 51.9%, Metal4 12.4%, Metal5 10.1%), its
repair inserted 101 hold buffers, and the router reached 0 violations in
five passes (20,410, 3,937, 3,111, 63, 0), then found 7 antenna nets,
inserted 13 diodes and routed clean again in four passes. The final DEF, the
netlist, LEF, both Liberty views, the three SDC views and the pin order are
byte-identical to run 24's, and so is the GDS in size (94,578,960 bytes).
The layout picture drawn from run 25 (``make final-picture``) is the same
file as run 24's.

Sign-off
--------

The sign-off run ended

::

    SIGNOFF PASS eureka_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

``lock`` had nothing to compare in the clone, and ``record`` wrote the run's
figures to ``runs/signoff.csv`` (committed in 8dcbbbc). Both are judged by the
release run below. The sign-off run took 1 h 23 min. Its own figures:

.. list-table::
   :header-rows: 1

   * - check
     - run 25
     - where
   * - setup
     - +0.310 ns
     - ``func`` and ``capture``, slow corner, ``u_slot.slot_busy[13]`` to
       ``u_bmu.p1_position[0]``
   * - hold
     - +0.039 ns
     - ``shift``, fast corner, ``u_smp_fifo.u_rd_up.stage[1]`` to
       ``u_smp_fifo.u_rd_up_ack.stage[0]``
   * - output hold
     - +0.045 ns
     - ``shift``, fast corner, ``pkt_data[12]``
   * - removal
     - +0.062 ns
     - ``capture``, fast corner, ``hresetn`` to ``u_trl2h.u_h_rst.stage[0]``
   * - clock slew
     - 108.3 ps (limit 150)
     - typical corner, ``u_acs.write_decision[3]``
   * - static IR drop
     - 0.20% VDD (2.42 mV), 0.07% VSS
     - at 99.4 mW of workload power, typical corner
   * - bench
     - 12 of 12 runs, 106 s
     - 288.0 cycles a bit, 8 busy slots
   * - gate-level simulation
     - 24 of 24
     - each run from three random starts and all ones, on both netlists
   * - coverage
     - 99.4% lines, 98.2% branches
     -
   * - mutants
     - 26 of 30, 18 of 20 in control
     - survivors 8, 17, 18, 28, 93, 110 (105 set aside by rule)
   * - rtl
     - 14,525 registers and 73 outputs proved equal
     - with ``scan_en`` low
   * - faults
     - 6 of 6 caught
     -
   * - DRC, LVS, antenna, routing
     - clean
     - SRAMs as the kit's black boxes, density not checked

The gate-level runs of ``acquisition`` and ``noise`` on the final netlist
take about 1,360 s and 1,255 s each, against 83 s and 85 s on the
synthesized one, so gatesim ended 75 min into the run.

All own checks passed beside it:

::

    PASS scan_shift (206 s)
    PASS four_state (18 s)
    PASS controller_netlist (29 s)
    PASS fifo_reset (35 s)
    PASS long_packet (353 s)
    PASS clock_report (137 s)
    own checks: 0 failed

The clock report equals run 24's: worst insertion 2.388 ns (``scan_clk`` at
the ``clk_trl`` sinks in ``shift``, slow corner), ``clk_trl`` 2.230 ns in
``func``, skew 0.423 ns in ``clk_trl`` and 0.287 ns in ``clk_fe`` at the slow
corner. Placed utilization is 53.6% of the core less macros.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (1.0)
     - run 25 (1.1)
   * - worst setup slack
     - +0.284 ns
     - +0.310 ns
   * - worst hold slack
     - +0.020 ns
     - +0.039 ns
   * - worst insertion delay
     - 2.308 ns
     - 2.388 ns
   * - ``clk_trl`` skew, slow
     - 0.345 ns
     - 0.423 ns
   * - die
     - 3.370 mm2
     - 3.386 mm2
   * - cell area, without macros
     - 1.559 mm2
     - 1.569 mm2
   * - registers proved equal to the RTL
     - 14,453
     - 14,525
   * - workload power
     - 98.8 mW
     - 99.4 mW
   * - VDD drop
     - 0.16%
     - 0.20%
   * - bench runs
     - 11, 58 s
     - 12, 106 s

The growth comes from the FIFO synchronizers and the clearing snapshot. The
``clk_trl`` skew grew with them and stays within its 0.5 ns limit.

Views against release 1.0
-------------------------

Release 1.0's views are not kept on this machine, so we rebuilt them with
``make views NUM_CORES=3`` in a clone of f64a18e. The LEF, netlist, the three
SDCs and the pin order came out byte-identical to run 17's (the MD5 sums in
the README) and the GDS at run 17's size. Both Liberty files differ from run
17's sums, and we did not look into why. ``make compare-views`` of that
rebuild against run 25's views gives:

::

    LEF: differs in 500 lines
      -  SIZE 2163.84 BY 1557.36 ;
      +  SIZE 2169.12 BY 1561.14 ;
    pin order: differs in 364 lines
    SDC func: differs in 604 lines
    SDC shift: differs in 708 lines
    SDC capture: differs in 708 lines
    Liberty slow: 184 pins (0 added, 0 removed), 540 arcs (0 added, 0 removed)
      pins with another direction or capacitance: 173
      largest change of a table value: 1.7597 ns (('scan_en', 'clk_smp', 'setup_rising', ''))
    Liberty fast: 184 pins (0 added, 0 removed), 540 arcs (0 added, 0 removed)
      pins with another direction or capacitance: 173
      largest change of a table value: 0.7192 ns (('scan_en', 'clk_smp', 'setup_rising', ''))

Every pin and arc stays, with new pin capacitances (new input buffers), new
positions on every edge and new ``-reference_pin`` registers in the SDCs. The
largest change of a table value is the setup of ``scan_en``, which reaches
every flop, against ``clk_smp``. The SoC must take the LEF, Liberty, SDC and
pin order of release 1.1 together.

Release run
-----------

The release run is ``signoff run signoff/eureka_demod.toml --release -j 12``
on run 25's build, from the clone moved to f8ee599 (the documents of this
run on top of 8dcbbbc, which took run 25's recorded figures), with the
locked limits beside it. A first release run from 8dcbbbc was stopped after
its first checks, all passing, once the documents were ready. The release
run of f8ee599 took 1 h 10 min and ended

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS eureka_demod: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal those of run 25's sign-off run, except the bench time (95 s against 106 s). DRC ran without the kit's extra
rules, as sign-off does for a release of over 10,000 cells, and run 25's own
sign-off ran them and passed. f8ee599 is release 1.1, with the tag ``v1.1``.
A CI run of f8ee599 in a fresh clone with an empty ``HOME`` at 2 and 3
threads passed all six steps (mutants 26 of 30 and 18 of 20).

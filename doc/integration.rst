Eureka-DEMOD integration notes
==============================

Eureka-DEMOD is one flat hard block in IHP SG13G2. It holds seven SRAM
macros, runs on five asynchronous clocks and one supply pair, and has 182
signal pins. The SoC places it as a black box from its LEF and times it from
its Liberty views, or from its netlist and SPEF. What is seen at the ports and
registers is specified in the interface document (``interface.rst``), and the
reasons behind the numbers below are in the specification.

The block is not signed off. The figures in these notes come from these
layouts and trials:

- Run 6 is the only routed layout. It holds the RTL of 3b08cfa, routed with
  the flow of 276299b and judged by a whole ``signoff run``
  (``runs/first_signoff.rst``). The views described below were first written
  from it.
- Run 9 holds the RTL of 15f260d, frozen before the closure changes, after
  the clock tree, with placement parasitics (``runs/weakest_buffer.rst``).
  It is not routed.
- Trial t7 is the present clock-root design built on run 9's placement, with
  placement parasitics (``runs/clock_root.rst``).
- Run 11 is the RTL frozen after the closure changes (aacb0de). Its outline
  and scan chains are given here, and its later figures will replace those of
  runs 6 and 9.

Every figure names its run. A figure that misses its limit is marked "not
met".


Outline and pins
----------------

The block is a rectangle at 1.4:1, sized from the synthesized cell area at 53%
starting utilization (specification, Floorplan). The outline moves with the
RTL, so the SoC takes it from the LEF of the release.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - item
     - run 11 (aacb0de, floorplan)
     - run 9 (15f260d, placed)
     - run 6 (routed, in the views)
   * - die (um)
     - 2,163.84 x 1,557.36
     - 2,137.92 x 1,538.46
     - 2,131.68 x 1,534.68
   * - core (um)
     - 2,144.64 x 1,534.68
     - 2,118.72 x 1,515.78
     - 2,112.48 x 1,512.00
   * - macros
     - seven SRAMs, 381,550 um2
     - the same
     - the same

The LEF obstructs Metal1 to TopMetal1 over the whole block, so the SoC may
route over it on TopMetal2 only.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 34 10 12 34

   * - edge
     - interface
     - pins
     - layer
     - position in run 9 (um from the south-west corner)
   * - west
     - sample bus
     - 25
     - Metal3
     - y = 753.9 to 784.1
   * - south
     - ``clk_smp``, ``smp_rst_n``, ``clk_fe``, ``fe_rst_n``, ``clk_trl``,
       ``trl_rst_n``
     - 6
     - Metal2
     - x = 433.9, 444.0, 638.4, 648.5, 1,026.7, 1,036.3
   * - east
     - AHB-Lite slave, ``hclk``, ``hresetn`` and the packet port
     - 128
     - Metal3
     - y = 31.9 to 440.2, below the survivor SRAM column
   * - north
     - test ports
     - 23
     - Metal2
     - x = 30.7 to 478.6, in the gap west of ``u_pm0``

The floorplan script (``flow/floorplan.tcl``) confines each interface to its
edge, and the pin placer orders the pins inside that stretch. The radio clocks
and their resets are then moved under their clock controllers after global
placement (``flow/clock_roots.tcl``), and the clock pins once more before the
tree, when the controllers take their final place (``flow/clock_tree.tcl``).
Pins keep 1 um spacing at least. Bit order within a bus is not kept, because
an ordered pin group crashed the flow's pin placement step. The pin order view
(``eureka_demod_pins.csv``, written by ``scripts/write_pin_order.tcl``) lists
every signal pin by edge, west and east edges from south to north and north
and south edges from west to east, with its direction, layer and centre.


Supplies and power grid
-----------------------

The block has one supply, VDD and VSS, at 1.2 V nominal (1.08 V at the slow
corner, 1.32 V at the fast one). The SRAMs' ``VDD!`` and ``VDDARRAY!`` are tied
to VDD inside the block.

- The supply pins are TopMetal1 straps, 3.2 um wide, running north to south
  over the whole core at a pitch of 75.6 um for each net (``flow/pdn.tcl``).
- Inside, the straps feed the Metal1 follow-pin rails directly and each SRAM
  through a macro grid of Metal5 straps across its Metal4 supply pins.
- TopMetal2 is left free over the whole block. The SoC grid connects by
  TopMetal2 straps that cross the TopMetal1 pins.

Run 6's sign-off measured a static drop of 0.12% (1.46 mV) on each rail at
108 mW, fed over the TopMetal1 pins, against the specification's 2% (24 mV)
per rail. The block is flat and holds the whole 2% from its own pins, so the
drop of the SoC grid down to those pins comes on top of it.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - clock
     - period
     - edge
     - notes
   * - ``clk_smp``
     - 20.833 ns
     - south
     - radio divider. Sample bus
   * - ``clk_fe``
     - 5.208 ns
     - south
     - radio divider, exactly four times ``clk_smp`` or faster (interface,
       Sample bus). No port is timed on it
   * - ``clk_trl``
     - 6.944 ns
     - south
     - radio divider. No port is timed on it
   * - ``hclk``
     - 15.625 ns
     - east
     - system fabric. AHB-Lite slave and packet port
   * - ``scan_clk``
     - 40 ns
     - north
     - tester. Shift of every chain, capture of the ``clk_smp`` and ``hclk``
       domains

The clocks are asynchronous to each other and need no phase relation.
Insertion delay is capped at 2.7 ns in every mode, because the front end and
the link layer assume trees no longer than theirs. Skew is capped at 0.5 ns
in ``clk_fe`` and ``clk_trl`` and 0.8 ns elsewhere.

Each domain's tree starts at a root placed at the centre of the bounding box
of its registers: the clock controllers ``u_ctl_fe`` and ``u_ctl_trl``, and
the static muxes ``u_mux_smp`` and ``u_mux_h``. The radio clock pins sit on
the south edge straight below their roots, ``hclk`` enters on the east edge
and ``scan_clk`` at the north-west test pins (specification, Clock insertion
delay).

What the SoC sees at each clock pin:

- ``clk_smp``, ``clk_fe``, ``clk_trl`` and ``hclk`` each drive one
  ``sg13g2_buf_16`` (about 16 fF at the slow corner) and the wire to it. It
  is the first of a chain of ``sg13g2_buf_16`` repeaters, one every 600 um,
  that leads to the root, so the wire on the pin is at most 600 um long.
- ``scan_clk`` drives one ``sg13g2_buf_16`` right at its pin, which feeds a
  repeater chain of its own to each of the four roots.
- Behind ``clk_fe`` and ``clk_trl`` the pin also clocks the controller's five
  flops, on an ``sg13g2_buf_2`` of their own beside the controller, off the
  domain's tree. They synchronize ``scan_en`` and load the pulse counts, and
  run whenever the radio clock runs, in every mode.

.. list-table:: Insertion delay, latest sink (ns)
   :header-rows: 1
   :widths: 12 14 12 10 10 10 10 10 12

   * - pin
     - mode
     - domain reached
     - run 6 slow
     - run 6 fast
     - run 9 slow
     - t7 slow
     - t7 fast
     - against 2.7 ns
   * - ``clk_smp``
     - ``func``
     - ``clk_smp``
     - 1.44
     - 0.69
     - 1.79
     -
     -
     - met
   * - ``clk_fe``
     - ``func``, ``capture``
     - ``clk_fe``
     - 2.48
     - 1.10
     - 2.57
     - 2.15
     - 1.09
     - met
   * - ``clk_trl``
     - ``func``, ``capture``
     - ``clk_trl``
     - 3.24
     - 1.50
     - 3.35
     - 2.43
     - 1.24
     - not met in runs 6 and 9, met in t7
   * - ``hclk``
     - ``func``
     - ``hclk``
     - 1.19
     - 0.54
     - 1.34
     -
     -
     - met
   * - ``scan_clk``
     - ``shift``, ``capture``
     - ``clk_smp``
     - 1.82
     - 0.88
     - 2.29
     - 2.16
     - 1.32
     - met
   * - ``scan_clk``
     - ``shift``
     - ``clk_fe``
     - 2.50
     - 1.15
     - 2.88
     - 2.53
     - 1.40
     - not met in run 9, met in t7
   * - ``scan_clk``
     - ``shift``
     - ``clk_trl``
     - 2.90
     - 1.36
     - 3.16
     - 2.64
     - 1.44
     - not met in runs 6 and 9, met in t7
   * - ``scan_clk``
     - ``shift``, ``capture``
     - ``hclk``
     - 1.66
     - 0.77
     - 2.06
     - 2.17
     - 1.28
     - met

Run 6 figures are routed with extracted parasitics. Run 9 and t7 figures are
placement estimates at the tree. All come from ``scripts/clock_report.sh``,
which gave no miss in any mode on t7. The t7 record gives ``clk_smp`` and
``hclk`` only in ``shift`` and ``capture``.
Skew is at most 0.36 ns in run 6, 0.47 ns in run 9 and 0.44 ns in t7
(``clk_smp``, slow corner). The controllers' own flops sit at 3.42 ns
(``u_ctl_trl``) and 2.59 ns (``u_ctl_fe``) in run 6 at the slow corner, and at
0.63 ns in t7 (0.32 ns fast). The clock report lists them without judging
them. The routed figures of the clock-root design are still to come.


Port timing
-----------

Every data port has a register right behind its pin, and the budgets count
from the mean clock arrival at those port registers. The SoC must therefore
treat the block's clock pin as a branch whose port registers sit that much
later, and balance its own launching and capturing registers to it. In the
hand-off SDCs each budget names, with ``-reference_pin``, the clock pin of the
port register whose arrival is nearest that mean, so the SoC's timer counts
the budget from that register's propagated clock.

.. list-table:: Mean clock arrival at the port registers, run 6 (ns)
   :header-rows: 1
   :widths: 24 18 18 20 20

   * - clock
     - mode
     - slow
     - fast
     - spread at the slow corner
   * - ``clk_smp``
     - ``func``
     - 1.32
     - 0.57
     - 0.04
   * - ``hclk``
     - ``func``
     - 1.13
     - 0.47
     - 0.03
   * - ``scan_clk``
     - ``shift``
     - 2.45
     - 1.06
     - 0.99
   * - ``scan_clk``
     - ``capture``
     - 1.63
     - 0.71
     - 0.17

The budgets are the external share of the period, each way, from the
constraints of each mode (``constraints/func.sdc``, ``shift.sdc`` and
``capture.sdc``). Minimum delays are 0 ns throughout. Inputs are driven by
``sg13g2_buf_4`` and outputs load 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 14 38

   * - interface
     - clock
     - input delay
     - output delay
     - run 6, routed
   * - sample bus
     - ``clk_smp``
     - 8.3 ns
     -
     - input setup slack +10.61 ns
   * - AHB-Lite slave
     - ``hclk``
     - 8.6 ns
     - 8.6 ns
     - input setup slack +0.18 ns (``haddr`` to the ``hrdata`` register),
       output setup slack +5.25 ns
   * - packet port
     - ``hclk``
     - 7.0 ns
     - 7.0 ns
     - output hold slack +0.45 ns slow and +0.16 ns fast (``pkt_data``)
   * - test ports in ``func``
     - ``scan_clk``
     - 16 ns
     - 16 ns
     - ``scan_out`` is held low by ``test_mode``
   * - every data port in ``shift`` and ``capture``
     - ``scan_clk``
     - 16 ns
     - 16 ns
     - output hold in ``shift`` -0.34 ns on ``pkt_data`` (55 outputs), not
       met
   * - resets in ``func``
     - asynchronous
     - 5.208 ns at most to the synchronizers, no hold check
     -
     - met

The pulse counts ``test_fe_pulses`` and ``test_trl_pulses`` are static during
a pattern and are bounded by the ``scan_clk`` period into the controllers,
not by the port budget. They have no hold check, like every path from
``scan_clk`` to a radio clock.

With the clock-root design on run 9's placement, the ``hclk`` port registers
in ``shift`` arrive at 1.07 ns against a mean ``scan_clk`` arrival of 1.22 ns
at the fast corner, and the worst output hold in ``shift`` is +0.08 ns
(``hrdata[26]``, trial t6 after repair), which is thin. Input hold of the
sample bus in ``capture`` is not met by 0.010 ns at the fast corner
(``smp_i[6]``, t7), because the flow repairs hold against its own SDC, which
times the bus on ``clk_smp``. Both are placement estimates.


Resets
------

Each domain has its own active-low reset pin. Assertion is asynchronous and
clears the domain at once. Release is synchronized inside, on the second
rising edge of the domain clock, so the pin may rise at any time. The resets
may be asserted and released in any order, alone or together, and a reset of
one domain leaves the handshakes of the others complete (interface, Ports
during and after reset).

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - reset
     - domain clock
     - minimum length
     - first transfer after release
   * - ``smp_rst_n``
     - ``clk_smp``
     - 100 ns
     - sample bus word on the third rising ``clk_smp`` edge
   * - ``fe_rst_n``
     - ``clk_fe``
     - 100 ns
     - no port. Bus words are dropped until the sample FIFO's write side
       leaves reset
   * - ``trl_rst_n``
     - ``clk_trl``
     - 100 ns
     - no port. Packets that start after the release are delivered
   * - ``hresetn``
     - ``hclk``
     - 100 ns
     - AHB transfer with its address phase on the third rising ``hclk``
       edge. ``pkt_valid`` stays low for at least three ``hclk`` edges

The minimum length holds with the domain clock running. It assumes that the
other clocks run as well, because their synchronizers watch each reset
(specification, Resets).
The first transfers assume a release synchronous to the domain clock. In test
mode the synchronizers are bypassed and the tester drives each reset straight
to its flops, steady through shift and capture.


Test
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - ``func``
     - 0
     - 0
     - function. ``scan_en`` must be held low, because it reaches the scan
       enable of every flop and the test enable of every unit clock gate
   * - ``shift``
     - 1
     - 1
     - every chain shifts on ``scan_clk`` at up to 25 MHz
   * - ``capture``
     - 1
     - 0
     - one fast domain gives its loaded pulses, ``scan_clk`` captures the
       ``clk_smp`` and ``hclk`` domains

Eight chains, each inside one clock domain with no lockup latch:

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - ``scan_in`` and ``scan_out`` bit
     - domain
     - flops, run 11
     - flops, run 6
   * - 0, 1
     - ``clk_fe``
     - 2,353 each
     - 2,339 each
   * - 2 to 5
     - ``clk_trl``
     - 2,139 each
     - 2,003 on bits 2 to 4, 2,004 on bit 5
   * - 6
     - ``hclk``
     - 429
     - 429
   * - 7
     - ``clk_smp``
     - 305
     - 305

One load of the longest chain takes 2,353 ``scan_clk`` cycles (94.1 us) in
run 11, whose chains are stitched at global placement. The run-6 figures come
from the scan shift simulation of its final netlist, which flushed every
chain. The controllers' own flops are not on a
chain.

A capture pattern runs as follows (interface, Test ports, gives the timing):

#. Shift with ``test_mode`` and ``scan_en`` high and the radio clocks running.
   Set ``test_fe_pulses`` and ``test_trl_pulses`` during the shift. At most
   one of them is non-zero, and 3 acts as 2.
#. Drop ``scan_en`` while ``scan_clk`` is low. Each controller passes the fall
   through two radio-clock flops and loads its count on the next edge, so the
   counts must hold until at least four radio-clock periods after the fall.
#. The controller then passes that many whole radio-clock pulses and closes.
   The tester gives one ``scan_clk`` pulse afterwards for the ``clk_smp`` and
   ``hclk`` domains.
#. Raise ``scan_en`` while ``scan_clk`` is low, at least two ``scan_clk``
   periods after the fall.

``test_mode`` changes only while ``scan_en`` is high and ``scan_clk`` is low.
The controller simulation proves the pulse counts and the clean switches on
run 6's final netlist (10 of 10 checks).


Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the routed base
database and reads the LEF, Liberty, netlist and GDS back. ``make signoff``
adds the SPEF of both corners from the sign-off extraction. Run 6's views were
written before the SDCs were rewritten as plain SDC and before the read-back
was added.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``eureka_demod.gds``
     - the final layout with the SRAMs' own GDS merged in
   * - ``eureka_demod.lef``
     - abstract with supply pins on TopMetal1, signal pins on Metal2 and
       Metal3, and Metal1 to TopMetal1 obstructed
   * - ``eureka_demod_slow.lib``, ``eureka_demod_fast.lib``
     - timing models at 1.08 V and 125 C and at 1.32 V and -40 C, from
       extracted parasitics with propagated clocks, so each arc includes the
       block's own tree. Each corner is written in a session of its own
   * - ``eureka_demod.v``
     - final netlist with the scan chains stitched
   * - ``eureka_demod_slow.spef``, ``eureka_demod_fast.spef``
     - the sign-off extraction, maximum RC at the slow corner and minimum RC
       at the fast one, copied by ``make signoff``
   * - ``eureka_demod.spef``
     - the flow's own extraction (one RC corner)
   * - ``eureka_demod_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the sign-off constraints of each mode as plain SDC, written by the
       timer after reading the mode's SDC on the built tree
       (``scripts/write_view_sdc.tcl``). Port delays carry ``-reference_pin``
       and the file needs none of the project's Tcl
   * - ``eureka_demod_pins.csv``
     - pin order by edge

Those four are read back by the tool that the SoC team uses for each, and
the counts are printed in ``read_back_*.log``:

- OpenROAD reads the LEF and reports the block's size and pin count.
- OpenROAD reads each Liberty file in a session of its own and requires the
  cell ``eureka_demod`` with its pins.
- OpenROAD links the netlist against the kit's and the SRAMs' Liberty and
  requires as many ports as the LEF has signal pins.
- KLayout reads the GDS and requires ``eureka_demod`` as its only top cell.

A failed read stops ``make views``. The SDC and SPEF views are not read back.
No run of the read-back is recorded yet.

The Liberty views come from the flow's own SDC, which leaves ``test_mode``
and ``scan_en`` free. The SoC sets the mode by case analysis on those ports.


Estimates
---------

These figures rest on a typical-only or abstract SRAM model and are estimates:

- Power, 108 mW in the workload, and the IR drop at that power (run 6). The
  power check runs at the typical corner (1.2 V, 25 C) only, and counts the
  SRAMs from their Liberty tables, 0.08 mW for all seven.
- DRC and LVS clean (run 6). Both treat the SRAMs as the kit's black boxes.
- Antennas (run 6), which see an SRAM only through its LEF.
- Gate-level simulation, scan shift and the controller simulation (run 6),
  which use the kit's behavioural SRAM models.

Timing uses the SRAMs' slow and fast Liberty models and is not an estimate.


Open items
----------

- Routed timing of run 6: setup -2.27 ns in ``func`` at the add-compare-select
  and -0.82 ns in the discriminator (retimed since), and smaller misses in
  ``shift`` and ``capture`` (``signoff/pending``). Run 10 (15f260d with
  timing-driven placement, SRAM pin registers and repair at global route)
  reads +0.29 ns at the add-compare-select
  on global-route parasitics (``runs/acs_routed_setup.rst``). The frozen RTL
  is not routed yet, so no routed figure belongs to it.
- ``clk_trl`` insertion (3.24 ns in run 6, 3.35 ns in run 9) and ``scan_clk``
  at ``clk_fe`` in run 9 (2.88 ns) miss the 2.7 ns cap. The clock-root design
  meets it in every mode on run 9's placement (2.64 ns at worst in t7), but
  has no routed figure yet.
- Eight antenna nets on Metal4 and the SRAM read-data loads remain in run 6.
  The main flow now repairs antennas after detailed routing, before fill, and
  moves the SRAM pin registers to their pins. No routed run has used either
  yet.
- The ECO stage is now a planning session that writes plain resize and
  delay-cell commands and a second session that applies them and reroutes
  the touched nets (``flow/eco_plan.tcl``, ``flow/eco.tcl``). It has no
  recorded run, and the views and sign-off take the routed base database.
- Input hold of the sample bus in ``capture`` misses by 0.010 ns at the fast
  corner in t7.
- Pin positions follow the placement and will move with the next layout.
- Power and IR drop have been judged at the typical corner only.

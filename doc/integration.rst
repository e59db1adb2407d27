Eureka-DEMOD integration notes
==============================

Eureka-DEMOD is one flat hard block in IHP SG13G2. It holds seven SRAM
macros, runs on five asynchronous clocks and one supply pair, and has 182
signal pins. The SoC places it as a black box from its LEF and times it from
its Liberty views, or from its netlist and SPEF. What is seen at the ports and
registers is specified in the interface document, and the
reasons behind the numbers below are in the specification.

The figures in these notes come from run 26, the RTL of release 1.1.1
(e172505) built by one ``make signoff NUM_CORES=12`` of 8059407 from a clean
clone with an empty build folder. It is routed with no overflow and no router
violations, and judged by a whole sign-off, which passes in every mode at
both corners. The project's own checks pass on it as well. The views
described below are written from it.

Every figure names its run. A figure that misses its limit is marked "not
met".

These notes describe release 1.1.1. It mends the offset removal of the
discriminator (``u_disc``), which now counts a weak sample as 0 in its offset
estimate. The estimate therefore no longer drifts on a low noise floor, and
clean BLE packets after a quiet stretch are no longer lost. The change adds
23 registers to ``u_disc`` (22 flops after synthesis) and is seen at the
ports only as that behaviour of the offset removal. The ``ID`` register still
reads 0x4544_0101, since a patch release keeps the value of its minor
release.

The ports, pins and timing arcs are those of release 1.1. The block is laid
out anew, however, and its outline, pin positions, most pin capacitances
and the reference registers of its SDCs differ from release 1.1's. The SoC
must therefore take the LEF, Liberty, SDC and pin order of release 1.1.1
together. The notes at commit f8ee599 give release 1.1's figures (run 25).


Outline and pins
----------------

The block is a rectangle at 1.4:1, sized from the synthesized cell area at 53%
starting utilization (specification, Floorplan). The outline moves with the
RTL, so the SoC takes it from the LEF of the release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - run 26 (e172505, routed)
   * - die (um)
     - 2,168.64 x 1,561.14 (3.386 mm2)
   * - core (um)
     - 2,149.44 x 1,538.46
   * - utilization
     - 52.9% at the start, 55.6% after global placement, 59.0% routed
   * - macros
     - seven SRAMs, 381,550 um2

The LEF obstructs Metal1 to TopMetal1 over the whole block, so the SoC may
route over it on TopMetal2 only.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 34 10 12 34

   * - edge
     - interface
     - pins
     - layer
     - position in run 26 (um from the south-west corner)
   * - west
     - sample bus
     - 25
     - Metal3
     - y = 765.2 to 795.5
   * - south
     - ``clk_smp``, ``smp_rst_n``, ``clk_fe``, ``fe_rst_n``, ``clk_trl``,
       ``trl_rst_n``
     - 6
     - Metal2
     - x = 710.9, 707.5, 745.0, 736.3, 1,102.1, 1,086.2
   * - east
     - AHB-Lite slave, ``hclk``, ``hresetn`` and the packet port
     - 128
     - Metal3, and Metal5 for 17 packet pins
     - y = 31.9 to 412.4, below the survivor SRAM column. The Metal5 pins
       (y = 392.3 to 412.4) sit above Metal3 pins at the same heights
   * - north
     - test ports
     - 23
     - Metal2
     - x = 30.7 to 508.8, in the gap west of ``u_pm0``

The floorplan script (``flow/floorplan.tcl``) confines each interface to its
edge, and the pin placer orders the pins inside that stretch. The radio clocks
and their resets are then moved under their clock controllers after global
placement (``flow/clock_roots.tcl``), and the clock pins once more before the
tree, when the controllers take their final place (``flow/clock_tree.tcl``).
The pin placer keeps pins on one layer at least 1 um apart. The clock and
reset pins that are moved afterwards sit on a 0.48 um grid, and the hooks
keep them at least 2 um apart (``smp_rst_n`` and ``clk_smp`` are the
closest in run 26, 3.4 um apart). Bit order within a bus is not kept, because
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

Run 26's sign-off measured a static drop of 0.18% (2.17 mV) on VDD and
0.09% (1.02 mV) on VSS at 99.7 mW, fed over the TopMetal1 pins, against the
specification's 2% (24 mV) per rail. The block is flat and holds the whole
2% from its own pins, so the drop of the SoC grid down to those pins comes on
top of it.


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

.. list-table:: Clock tree of run 26 (ns)
   :header-rows: 1
   :widths: 12 18 12 12 12 12 22

   * - pin
     - mode
     - domain reached
     - latest sink, slow
     - latest sink, fast
     - skew, slow
     - against 2.7 ns and the skew limit
   * - ``clk_smp``
     - ``func``
     - ``clk_smp``
     - 1.173
     - 0.566
     - 0.219
     - met
   * - ``clk_fe``
     - ``func``, ``capture``
     - ``clk_fe``
     - 1.833
     - 0.828
     - 0.300
     - met
   * - ``clk_trl``
     - ``func``, ``capture``
     - ``clk_trl``
     - 2.305
     - 1.093
     - 0.427
     - met
   * - ``hclk``
     - ``func``
     - ``hclk``
     - 1.120
     - 0.531
     - 0.049
     - met
   * - ``scan_clk``
     - ``shift``, ``capture``
     - ``clk_smp``
     - 1.556
     - 0.774
     - 0.219
     - met
   * - ``scan_clk``
     - ``shift``
     - ``clk_fe``
     - 2.076
     - 0.977
     - 0.300
     - met
   * - ``scan_clk``
     - ``shift``
     - ``clk_trl``
     - 2.413
     - 1.191
     - 0.427
     - met
   * - ``scan_clk``
     - ``shift``, ``capture``
     - ``hclk``
     - 1.674
     - 0.848
     - 0.049
     - met

The figures are routed, with the flow's own extracted parasitics (one RC
corner, read at both timing corners), and come from
``scripts/clock_report.sh`` in every mode at both corners. Insertion is
within the cap everywhere, 2.413 ns at worst, and every skew is within its
limit. The controllers' own flops sit at 0.524 ns (``u_ctl_trl``) and
0.403 ns (``u_ctl_fe``) at the slow corner, and at 0.235 ns and 0.176 ns at
the fast one. The clock report lists them without judging them.


Port timing
-----------

Every data port has a register right behind its pin. The budgets count from
the mean clock arrival over the registers of the budget's clock, and the port
registers sit close to that mean. The SoC must therefore treat the block's
clock pin as a branch whose port registers sit that much later, and balance
its own launching and capturing registers to it. In the hand-off SDCs each
budget names, with ``-reference_pin``, the clock pin of the register whose
arrival is nearest that mean, so the SoC's timer counts the budget from that
register's propagated clock.

.. list-table:: Mean clock arrival, run 26 (ns)
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - clock
     - mode
     - slow
     - fast
     - port registers
     - furthest port register from the mean, slow
   * - ``clk_smp``
     - ``func``
     - 1.096
     - 0.485
     - 25
     - 0.021
   * - ``hclk``
     - ``func``
     - 1.069
     - 0.457
     - 254
     - 0.027
   * - ``scan_clk``
     - ``shift``
     - 2.013
     - 0.904
     - 9,937
     - 0.711
   * - ``scan_clk``
     - ``capture``
     - 1.550
     - 0.719
     - 687
     - 0.248

The arrivals come from run 26's sign-off, with its own extraction, and every
port register lies within the sign-off's limit of the mean. In ``shift`` the
resets are data ports as well, so most registers count as port registers.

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
     - run 26, routed
   * - sample bus
     - ``clk_smp``
     - 8.3 ns
     -
     - met
   * - AHB-Lite slave
     - ``hclk``
     - 8.6 ns
     - 8.6 ns
     - met
   * - packet port
     - ``hclk``
     - 7.0 ns
     - 7.0 ns
     - met
   * - test ports in ``func``
     - ``scan_clk``
     - 16 ns
     - 16 ns
     - met. ``scan_out`` is held low by ``test_mode``
   * - every data port in ``shift`` and ``capture``
     - ``scan_clk``
     - 16 ns
     - 16 ns
     - met. At the fast corner the removal of ``hresetn`` in ``capture``
       is the thinnest, +0.004 ns at ``u_rst_h.stage[1]``, followed by
       output hold in ``shift``, +0.024 ns at ``hrdata[29]``
   * - resets in ``func``
     - asynchronous
     - 5.208 ns at most to the synchronizers, no hold check
     -
     - met

The pulse counts ``test_fe_pulses`` and ``test_trl_pulses`` are static during
a pattern and are bounded by the ``scan_clk`` period into the controllers,
not by the port budget. They have no hold check, like every path from
``scan_clk`` to a radio clock.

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
       sees the ``clk_fe`` reset end
   * - ``trl_rst_n``
     - ``clk_trl``
     - 100 ns
     - no port. Packets that start after the release are delivered, after
       the aborted status words that the reset owes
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

The four-state simulation of run 26's final netlist, in which no control
output may be unknown after reset, passes.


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
   :widths: 34 33 33

   * - ``scan_in`` and ``scan_out`` bit
     - domain
     - flops, run 26
   * - 0, 1
     - ``clk_fe``
     - 2,392 and 2,393
   * - 2 to 5
     - ``clk_trl``
     - 2,140 on bit 2, 2,141 on bits 3 to 5
   * - 6
     - ``hclk``
     - 435
   * - 7
     - ``clk_smp``
     - 307

One load of the longest chain takes 2,393 ``scan_clk`` cycles (95.7 us). The
scan shift simulation of run 26's final netlist flushed all eight chains
(14,090 flops) in 2,693 shift cycles. The controllers' own flops are not on a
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
The controller simulation proves the pulse counts and the clean switches. It
passes on run 26's final netlist (10 of 10 checks).


Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the routed base
database and reads the LEF, Liberty, netlist and GDS back. ``make signoff``
adds the SPEF of both corners from the sign-off extraction.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``eureka_demod.gds``
     - the final layout with the SRAMs' own GDS merged in
   * - ``eureka_demod.lef``
     - abstract with supply pins on TopMetal1, signal pins on Metal2,
       Metal3 and Metal5, and Metal1 to TopMetal1 obstructed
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

- OpenROAD reads the LEF and reports the block's size and pin count (run 26:
  2,168.64 x 1,561.14 um, 184 pins).
- OpenROAD reads each Liberty file in a session of its own and requires the
  cell ``eureka_demod`` with its pins (run 26: 198 pins at the slow corner
  and 198 at the fast one).
- OpenROAD links the netlist against the kit's and the SRAMs' Liberty and
  requires as many ports as the LEF has signal pins (run 26: 82,847
  instances, 182 ports).
- KLayout reads the GDS and requires ``eureka_demod`` as its only top cell
  (run 26: 2,168.64 x 1,561.14 um, 328 cells).

A failed read stops ``make views``. The SDC and SPEF views are not read back.

Cell counts. The figures quoted for the block count different things, so we
give each from one build, run 26's (release 1.1.1), counted by
``make cell-counts`` on its synthesized netlist and final database:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - count
     - run 26
     - what it includes
   * - logic cells, as planned
     - 61,700
     - the synthesized netlist without ABC's buffers: 41,415 gates, 6,015
       inverters, 14,100 flops, 161 clock gates, 2 tie cells and the seven
       macros
   * - ``synth_cells`` of sign-off
     - 129,911
     - every standard cell of the synthesized netlist, with the 68,218
       buffers and delay cells that ABC inserts and the flow removes at the
       floorplan
   * - instances of the netlist view
     - 82,847
     - the final netlist without physical-only cells: 41,423 gates, 6,277
       inverters, 14,100 flops, 851 clock gates (the clock hook's copies),
       13,773 buffers and delay cells of the clock trees and of repair, 6,416
       tie cells (one for each tied pin) and the seven macros
   * - instances of the final database
     - 218,168
     - the netlist view plus 91,291 decap cells, 43,938 fill cells and 92
       antenna diodes. The kit's rows need no tap cells

Run 12's read-back gave 216,654 instances because it counted its database,
fill and decap included.

The Liberty views come from the flow's own SDC, which leaves ``test_mode``
and ``scan_en`` free. The SoC sets the mode by case analysis on those ports.


Estimates
---------

These figures rest on a typical-only or abstract SRAM model and are estimates:

- Power, 99.7 mW in the workload, and the IR drop at that power (run 26).
  The power check runs at the typical corner (1.2 V, 25 C) only, and counts
  the SRAMs from their Liberty tables.
- LVS and DRC clean (run 26). Both treat the SRAMs as the kit's black boxes.
- Antennas (run 26), which see an SRAM only through its LEF.
- Scan shift, the controller simulation and gate-level simulation
  (run 26), which use the kit's behavioural SRAM models.

Timing uses the SRAMs' slow and fast Liberty models and is not an estimate.


Open items
----------

Nothing is open in run 26's sign-off, and ``signoff/pending`` is empty. Its
worst setup slack is +0.184 ns (``func`` and ``capture``, slow corner) and
its worst hold slack +0.016 ns (at
``u_smp_fifo.g_sync[2].u_wr_to_rd.stage[0]`` in ``shift``, fast corner).
Sign-off counts removal with hold, so the hold figure that it records is
the removal of ``hresetn`` in ``capture`` (Port timing), the thinnest margin
of the run. These limits of what was checked remain:

- DRC did not check density, and it treats the SRAMs as the kit's black
  boxes.
- Equivalence was checked with ``scan_en`` low only and does not compare
  ``scan_out``. The chains are covered by the scan shift simulation.
- Power and IR drop have been judged at the typical corner only, and the IR
  drop with ideal supplies at the TopMetal1 pins.
- No ECO stage is part of ``make signoff``. The views come from run 26's
  routed database.
- Pin positions follow the placement and will move with the next layout.

Eureka-DEMOD integration notes
==============================

Eureka-DEMOD is one flat hard block in IHP SG13G2. It holds seven SRAM
macros, runs on five asynchronous clocks and one supply pair, and has 182
signal pins. The SoC places it as a black box from its LEF and times it from
its Liberty views, or from its netlist and SPEF. What is seen at the ports and
registers is specified in the interface document (``interface.rst``), and the
reasons behind the numbers below are in the specification.

The block is not signed off. Two layouts give the figures in these notes:

- Run 6 is the only routed layout. It holds the RTL of 3b08cfa, before the
  freeze, routed with the flow of 276299b and judged by a whole
  ``signoff run`` (``runs/first_signoff.rst``). The views described below
  were written from it.
- Run 9 is the frozen RTL (15f260d) after the clock tree, with placement
  parasitics (``runs/weakest_buffer.rst``). It is not routed.

Every figure names its run. A figure that misses its limit is marked "not
met".


Outline and pins
----------------

The block is a rectangle at 1.4:1, sized from the synthesized cell area at 53%
starting utilization (specification, Floorplan). The outline moves with the
RTL, so the SoC takes it from the LEF of the release.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - run 9 (frozen RTL, placed)
     - run 6 (routed, in the views)
   * - die (um)
     - 2,137.92 x 1,538.46
     - 2,131.68 x 1,534.68
   * - core (um)
     - 2,118.72 x 1,515.78
     - 2,112.48 x 1,512.00
   * - macros
     - seven SRAMs, 381,550 um2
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
placement (``flow/clock_roots.tcl``). Pins keep 1 um spacing at least. Bit
order within a bus is not kept, because an ordered pin group crashed the
flow's pin placement step. The pin order view (``eureka_demod_pins.csv``,
written by ``scripts/write_pin_order.tcl``) lists every signal pin by edge,
west and east edges from south to north and north and south edges from west
to east, with its direction, layer and centre.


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

.. list-table:: Insertion delay, latest sink (ns)
   :header-rows: 1
   :widths: 14 14 18 12 12 12 18

   * - pin
     - mode
     - domain reached
     - run 6 slow
     - run 6 fast
     - run 9 slow
     - against 2.7 ns
   * - ``clk_smp``
     - ``func``
     - ``clk_smp``
     - 1.44
     - 0.69
     - 1.79
     - met
   * - ``clk_fe``
     - ``func``, ``capture``
     - ``clk_fe``
     - 2.48
     - 1.10
     - 2.57
     - met
   * - ``clk_trl``
     - ``func``, ``capture``
     - ``clk_trl``
     - 3.24
     - 1.50
     - 3.35
     - not met at the slow corner
   * - ``hclk``
     - ``func``
     - ``hclk``
     - 1.19
     - 0.54
     - 1.34
     - met
   * - ``scan_clk``
     - ``shift``, ``capture``
     - ``clk_smp``
     - 1.82
     - 0.88
     - 2.29
     - met
   * - ``scan_clk``
     - ``shift``
     - ``clk_fe``
     - 2.50
     - 1.15
     - 2.88
     - not met in run 9
   * - ``scan_clk``
     - ``shift``
     - ``clk_trl``
     - 2.90
     - 1.36
     - 3.16
     - not met at the slow corner
   * - ``scan_clk``
     - ``shift``, ``capture``
     - ``hclk``
     - 1.66
     - 0.77
     - 2.06
     - met

Run 6 figures are routed with extracted parasitics and run 9 figures are
placement estimates, both from ``scripts/clock_report.sh``. Skew is at most
0.36 ns in run 6 and 0.47 ns in run 9, both in ``clk_trl``. Each clock
controller also keeps five flops of its own on the raw radio clock, off every
domain. In run 6 those of ``u_ctl_trl`` sit at 3.42 ns and those of
``u_ctl_fe`` at 2.59 ns at the slow corner, and the clock report lists them
without judging them.


Port timing
-----------

Every data port has a register right behind its pin, and the budgets count
from the mean clock arrival at those port registers. The SoC must therefore
treat the block's clock pin as a branch whose port registers sit that much
later, and balance its own launching and capturing registers to it.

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
not by the port budget.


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
     - flops, run 9
     - flops, run 6
   * - 0, 1
     - ``clk_fe``
     - 2,363 and 2,364
     - 2,339 each
   * - 2 to 5
     - ``clk_trl``
     - 2,003 on bit 2, 2,004 on bits 3 to 5
     - 2,003 on bits 2 to 4, 2,004 on bit 5
   * - 6
     - ``hclk``
     - 429
     - 429
   * - 7
     - ``clk_smp``
     - 305
     - 305

One load of the longest chain takes 2,364 ``scan_clk`` cycles (94.6 us) in
run 9. The run-6 figures come from the scan shift simulation of its final
netlist, which flushed every chain. The controllers' own flops are not on a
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
database. Run 6's views were written this way.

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
   * - ``eureka_demod.spef``
     - extracted parasitics (one RC corner)
   * - ``eureka_demod_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the sign-off constraints of each mode
   * - ``eureka_demod_pins.csv``
     - pin order by edge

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
  ``shift`` and ``capture`` (``signoff/pending``). The frozen RTL is not
  routed yet, so no routed figure belongs to it.
- ``clk_trl`` insertion (3.24 ns in run 6, 3.35 ns in run 9) and ``scan_clk``
  at ``clk_fe`` in run 9 (2.88 ns) miss the 2.7 ns cap.
- Eight antenna nets on Metal4 and the SRAM read-data loads remain in run 6,
  because the ECO stage stops inside the tool (``runs/eco_attempts.rst``).
  The views therefore come from the routed base database.
- The SDC of each mode sources the sign-off tool's port-budget helper
  (``at_mean_arrival``), so the SoC needs the arrival figures above in its
  place until the views carry plain numbers.
- Pin positions follow the placement and will move with the next layout.
- Power and IR drop have been judged at the typical corner only.

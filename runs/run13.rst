Run 13: one build of ea3fb76
============================

Run 13 is ``make signoff NUM_CORES=10`` in a clean clone of ea3fb76 with an
empty build folder: the frozen RTL (aacb0de) built, judged and checked by one
command of one commit at one thread count. ea3fb76 adds to run 12's flow a
buffer at every test port and at every SRAM input on a shared net, the
test-mode port budgets in the flow SDC, an antenna repair with a 20% margin
at global route, a gate stand-in ahead of the SRAM clock leaves and the
spacing of moved south pins. Its clock hook names its nets apart from its
cells, so no rename step was needed.

Stage times
-----------

From ``scripts/stage_times.sh`` (flow logs and the stamps of ``make
signoff``)::

   3_3_place_gp                 5:17.54
   4_1_cts                      2:47.68
   5_1_grt                      7:48.60
   5_2_route                    1:17:15
   6_report                     5:06.80
   flow_and_views               1:53:34
   signoff run                  1:11:10
   own checks                   0:37:52

Detailed routing took 1 h 17 min, of which the three antenna rounds after
the router's own passes (8, 3 and 1 diodes) took about 30 min. The margin
repair at global route found no net within 20% of the limit, so it saved
none of them.

At global route
---------------

No overflow (Metal2 55.5%, Metal3 51.7%). On global-route parasitics, with
the mode SDCs one corner at a time, ``func`` setup was -0.018 ns at a
``u_corr`` gate copy's enable (within 2% of the 5.208 ns period) and hold
was +0.010 ns or better in every mode. The three ``u_pm1`` address pins that
later failed read 0.58 ns of slew there against 0.595 ns.

Sign-off
--------

``SIGNOFF FAIL``: 20 checks pass, among them DRC (the M2.b marker of run 12 is
gone), LVS, IR drop, gate-level simulation, crossings, routing, power and the
planted faults. Setup is met in every mode at every corner (``func`` slow
+0.149 ns). Antenna is clean. The failures:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - fix
   * - structure, equiv, rtl
     - 8 loops, 9 undriven pins and 17 fighting drivers at the test ports;
       6,665 registers whose next state differs from the RTL
     - The port-buffer hook moved the port to a new net. A netlist names a
       port's net after the port, so the old net, now behind the buffer,
       took the port's name and tied the buffer's output to its own input.
       ``test_mode`` is one of these ports, which explains the register
       count.
     - 2c295cb keeps the port on its net. On a placed database with the
       fixed hooks, structure passes 7 of 7, equiv 6 of 6 and rtl 6 of 6.
   * - electrical
     - ``u_pm1`` ``A_ADDR[2]`` 0.78 ns of slew against 0.595 ns (3 pins)
     - Only nets shared by several SRAMs got a driver at the pin. The
       path-metric address reaches ``u_pm1`` through a repair buffer 270 um
       away.
     - faf2b02 drives every SRAM input on a shared or distant net at its
       pin (0.16 ns at most at global route).
   * - slack
     - hold -0.021 ns at ``u_pm1`` ``A_DIN[53]``, fast corner, every mode (7
       pins)
     - The SRAM clock is later than global routing estimates, by up to
       0.17 ns in one tree buffer, and the macro asks for 0.37 ns of hold.
     - 6ed41a6 adds 100 ps of hold uncertainty at the SRAM clock pins in the
       flow SDC.
   * - clocks
     - 165 ps of clock slew at the typical corner against 150 ps, at
       ``u_acs.write_metric[96]`` (4 pins)
     - A leaf of eight write registers spread along the band.
     - 6ed41a6 drives leaves wider than 120 um with ``sg13g2_buf_8``.
   * - mutants
     - 25 of 30 (this clone had the bench before 0f00909)
     - survivors in the specification
     - 26 of 30 on 0f00909
   * - antenna, drc
     - only their pending rows, which had nothing left under them
     - run 12's figures
     - rows removed

Worst paths
-----------

``scripts/worst_paths.sh`` on the final database and sign-off's extracted
parasitics: the worst path of each path group, setup at the slow corner and
hold at the fast corner (slack in ns).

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
     - ``u_bmu.fill[9]``
     - ``u_bmu.fill[2]``
     - +0.149
   * - ``func``
     - setup
     - ``clk_fe``
     - ``u_disc.disc_stream[0]``
     - ``u_corr.g_history[1]`` gate copy 15, enable
     - +0.410
   * - ``func``
     - setup
     - ``hclk``
     - ``haddr[10]``
     - ``u_regs.hrdata[13]``
     - +0.310
   * - ``func``
     - setup
     - ``clk_smp``
     - ``smp_i[3]``
     - ``u_smp.bus_i[3]``
     - +10.643
   * - ``shift``
     - setup
     - ``clk_fe``
     - ``u_ctl_fe.scan_en_seen``
     - ``u_ctl_fe.remaining[0]``
     - +1.573
   * - ``shift``
     - setup
     - ``scan_clk``
     - ``haddr[10]``
     - ``u_regs.hrdata[13]``
     - +16.039
   * - ``capture``
     - setup
     - ``clk_trl_pulse``
     - ``u_bmu.fill[9]``
     - ``u_bmu.fill[2]``
     - +0.149
   * - ``capture``
     - setup
     - ``scan_clk``
     - ``u_regs.u_fe_snapshot.hold[32]``
     - ``u_regs.hrdata[0]``
     - +1.265
   * - ``func``
     - hold
     - ``clk_trl``
     - ``u_acs.pm_wdata[117]``
     - ``u_pm1.u_macro`` ``A_DIN[53]``
     - -0.021
   * - ``func``
     - hold
     - ``clk_fe``
     - ``u_corr.g_history[0].stored[247]``
     - ``u_corr.g_history[1].stored[236]``
     - +0.080
   * - ``func``
     - hold
     - ``clk_smp``
     - ``smp_q[3]``
     - ``u_smp.bus_q[3]``
     - +0.053
   * - ``func``
     - hold
     - ``hclk``
     - ``haddr[10]``
     - ``u_regs.write_index[8]``
     - +0.085
   * - ``shift``
     - hold
     - ``scan_clk``
     - ``trl_rst_n``
     - ``u_fe2trl.u_trl_rst.stage[1]``
     - +0.206
   * - ``capture``
     - hold
     - ``scan_clk``
     - ``haddr[10]``
     - ``u_regs.write_index[8]``
     - +0.039

The worst ``clk_trl`` setup path is logic, not wire: the fill counter of
``u_bmu`` through 20 cells, with two repair buffers on its one long net::

   2.064 ^ u_bmu.fill[9]$_DFFE_PN0P_/CLK   (clock tree 2.06 ns)
   2.505 v u_bmu.fill[9]$_DFFE_PN0P_/Q     0.441
   6.441 ^ _138517_/Y (sg13g2_nand2_2)     16 cells, 3.94 ns
   6.789 ^ place25225/X (sg13g2_buf_8)     two repair buffers, 0.35 ns
   8.205 ^ u_bmu.fill[2]$_DFFE_PN0P_/D     6 cells, 1.42 ns

Own checks
----------

``scripts/own_checks.sh`` on run 13's final netlist and database (37 min 52 s):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - not measured: the chain tracer did not end on the looped ``scan_out``
       ports and was stopped after 512 s
   * - four-state
     - not measured: Icarus refuses ``scan_out`` with two drivers
   * - controller on the netlist
     - not measured: stopped after 19 minutes
   * - long packets at +-50 ppm (RTL)
     - pass (495 s)
   * - clock report
     - pass: every clock within 2.7 ns and its skew limit in every mode at
       both corners; ``clk_trl`` skew 0.404 ns and ``clk_fe`` 0.292 ns
       (slow), worst insertion 2.365 ns (``scan_clk`` at the ``clk_trl``
       sinks, ``shift``, slow); placed utilization 53.3%

The own checks now stop any check after an hour (d5634cf), so a hang like
the scan shift one fails in bounded time.

Not checked
-----------

- The hand-off views of this run were written and read back by ``make
  views``, but their netlist carries the port fault above, so they are not
  handed off. The integration notes keep run 12's views.
- The own checks on this netlist ran with the port fault in it, and three
  of them could not measure, as the table above says.

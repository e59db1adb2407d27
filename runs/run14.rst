Run 14: faf2b02 routed, not judged
==================================

Run 14 is a clean clone of faf2b02, built beside run 13 to check the flow
changes that run 13's global route had called for: every SRAM input on a
shared or distant net driven from its pin, the supplies of the new buffers
connected where they are inserted, the excluded buffer kept out of the clock
hook's repair, and a fanout repair after the flow's antenna diodes. It ran
the flow at four threads to global route and at five after it, so it is not
a ``make signoff`` of one thread count, and its test-port nets carry run
13's fault, so sign-off was not run on it.

At global route there was no overflow, ``func`` setup read +0.030 ns,
hold +0.026 ns or better in every mode, and every SRAM input at most
0.16 ns of slew. The fanout repair after the diodes inserted 5 buffers and
left one new antenna net. Run 13's sign-off then noted that it counts an
antenna diode as capacitance and not as fanout, so d5634cf took that repair
out again.

Detailed routing took 1 h 34 min at five threads, ended with no violation
and needed one antenna round of 12 diodes.

On the final database with the flow's own extraction (one RC corner):

::

   func slow   worst setup +0.448 ns
   func fast   worst hold  +0.036 ns
   SRAM inputs worst slew  0.146 ns (u_pm0.u_macro/A_DIN[16], slow)

and ``scripts/clock_report.sh`` found every clock within 2.7 ns and its
skew limit in every mode at both corners (0 misses):

::

   mode     corner domain        clock         sinks  insertion   skew
   func     slow   clk_fe_root   clk_fe         4706      1.855  0.288
   func     slow   clk_trl_root  clk_trl        8567      2.219  0.394
   shift    slow   clk_trl_root  scan_clk       8567      2.340  0.394
   capture  slow   clk_trl_root  clk_trl_pulse  8567      2.219  0.394

The ``u_pm1`` address slew and the ``clk_trl`` skew of runs 12 and 13 are
therefore met on this layout with the flow's extraction. Sign-off's own
extraction, which gave run 13 its hold miss at the SRAM inputs, was not run
here.

Run 15: b2ec917 to global route
-------------------------------

A clean clone of b2ec917, with the port fix, the SRAM hold uncertainty and
the wide clock leaves, was built at eight threads to global route to judge
the flow before the next ``make signoff``. It placed 17 port buffers and 321
SRAM pin drivers, built 569 of 1,707 leaves on ``sg13g2_buf_8``, and
inserted 627 hold buffers after the tree (549 in run 13). Global routing had
no overflow. On global-route parasitics with the mode SDCs, ``func`` setup
read -0.004 ns at ``u_bmu.fill[5]`` (0.06% of the period), hold +0.026 ns or
better in every mode, and the ``clk_trl`` tree 2.010 to 2.428 ns (0.418 ns)
in ``func`` at the slow corner. It was not routed.

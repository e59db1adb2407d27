Run 20: the ECO of release 1.1 with proved reuse and spread placement
=====================================================================

Run 20 is the ECO stage (``make eco``) of commit 6608ca6 on release 1.0's
routed database, with the fixes that runs 18 and 19 called for, followed by
a whole sign-off run of its result (below). The base is run 17's build of
f64a18e, copied unchanged into the build folder.

What changed from run 19
------------------------

- ``flow/eco_cones.py`` takes a routed net in place of a new cone either
  when its structure is the same (as in run 19) or when its random values
  are the same and both cones, simulated on every state of their inputs
  together (registers, ports and macro outputs, 20 at most), agree. A hint
  that the simulation refutes, or whose cone has more inputs, is dropped
  and the cell is copied.
- ``flow/eco_patch.tcl`` places each new cell at the mean of every pin that
  it joins, in 60 rounds: the routed registers that it feeds (each counted
  four times, so that the gate that drives a register sits near it), the
  nearest routed copy of each input signal, and its new neighbours.
  Run 18 took the drivers and sinks once each, run 19 the sinks alone.
- Fill and decap come out nearest each new cell until half as much area
  again as the cell is free (run 19: everything within a fixed 12 um).
- Where a routed net gets more than eight loads, only its new loads move
  behind buffers. In the first placement trial below, a routed buffer had
  been put behind a new one on a counter's saturation path.
- The patch's paths are reported at placement with estimated wires
  (``eco_placed_timing.rpt``), and ``EUREKA_ECO_STOP=placed`` ends a trial
  there.

Placement trials
----------------

Two trials stopped at placement (``EUREKA_ECO_STOP=placed``, 4 threads)
judged the placement before any routing:

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - worst ``clk_fe`` path of the patch at placement
   * - 1
     - every pin once; all loads of a routed net of more than eight loads
       split behind buffers
     - +0.17 ns, ``g_fe_counter[2].count[0]``: the counter's routed
       saturation chain, then a new fanout buffer ahead of a routed buffer,
       then two new ``o21ai_1`` driving 20 and 30 fF
   * - 2
     - registers counted four times; only new loads behind buffers
     - +0.73 ns (same endpoint +0.73 ns)

Trial 2 also ran ``repair_timing -setup -setup_margin 0.4`` with every
start cell and routed net held. It changed nothing: the worst path of each
endpoint that it works on is a routed one. It was left out of the stage.

The ECO (trial 2's placement, routed)
-------------------------------------

``eco_cones.rpt``:

.. code-block:: text

   registers compared: 14167, of which 2 under another name
   registers with a new next state: 193
   registers added: 1
   cells copied from the new netlist: 612
   nets taken from the routed netlist: 536 (298 by structure, 238 by value, proved on every input state)
   value hints dropped: 19 not equal on every state, 39 with more than 20 inputs

The 19 refuted hints are nets that random values made look equal and the
exhaustive simulation showed to differ, the kind of match that broke
run 18's equivalence.

``eco_patch.rpt``:

.. code-block:: text

   pins connected: 1675
   flop u_regs.snapshot_clear$_DFFE_PN0P_: clock clknet_leaf_9_hclk_root, chain ahead of u_regs.aa_threshold\[2\]$_DFF_PN1_
   cells swept: 291
   fill and decap cells taken out: 1440, freeing 10616 um2 for 5135 um2 of new cells
   fanout buffers: 35
   worst setup slack at placement (all paths): 0.072 ns
   nets rerouted: 1337 (689 with wires removed)

The worst slack at placement, +0.072 ns, is on routed paths that the patch
does not touch (``u_fe2trl``), read with estimated wires; the patch's own
worst is the +0.73 ns above. The fanout buffers' own room took out 118 more
fill and decap cells (1,558 in all).

``eco_changes.rpt`` (``flow/eco_changes.py``, both final DEFs compared):

.. code-block:: text

   components: 215970 before, 217613 after
   added logic: 648
   added antenna diodes: 3
   added fill and decap: 2431
   removed logic: 291
   removed antenna diodes: 0
   removed fill and decap: 1148
   resized logic: 0
   resized antenna diodes: 0
   resized fill and decap: 14
   moved logic: 0
   moved antenna diodes: 0
   moved fill and decap: 0

The 648 logic cells are the 612 copied, 35 fanout buffers and the new flop.
No start cell of logic was moved or resized. ``eco_patch.rpt`` counts 14
start cells as resized: they are fill cells put back under an old name
(``FILLER_row_site``) at the same place with another width, which is why
fill and decap are counted apart here. Decap is not put back, so the block
holds 864 decap cells fewer than release 1.0.

Legalization moved the new cells 2,660 um in all (about 4 um each, 68 um
at most) and the fanout buffers 388 um. The router:

.. list-table::
   :header-rows: 1

   * - router pass
     - run 18
     - run 20
   * - 0
     - 1,730
     - 1,501
   * - 1
     - 883
     - 863
   * - 2
     - 861
     - 809
   * - 3
     - 20
     - 10
   * - 4
     - 0
     - 0

Three antenna diodes then went in, and a second round of the router
(34, 1, 1, 0 violations) left no antenna violation. Wire length is
3,974,376 um, 28.9 mm over release 1.0's 3,945,431 um (run 18: 50 mm
over). The stage took 57.6 min at 5 threads, 20.4 min of it in the two
routing rounds.

Rebuilt in a clean clone
------------------------

In a clean clone of 7ef4077 with an empty build folder, ``make base
NUM_CORES=10`` rebuilt release 1.0's layout in 66.3 min. Against run 17's
build its databases at every stage (``3_place``, ``4_cts``, ``5_1_grt``,
``5_route``, ``6_final`` odb), the final netlist and the final DEF have the
same MD5 sums. The synthesized netlist differs only in the ``src``
attributes, which carry the clone's path (13,475 lines), and the SPEF only
in its date line. In the same clone at 6608ca6, ``make eco NUM_CORES=10``
took 38.6 min (two routing rounds of 11.0 and 12.0 min) and wrote a
``6_1_fill.odb``, ``6_final.odb``, netlist and DEF with the same MD5 sums
as run 20's at 5 threads.

Sign-off of run 20
------------------

``signoff run signoff/eureka_demod.toml -j 12 --record`` on run 20's
database, with ``scripts/own_checks.sh`` beside it, took 80 min (21:16 to
22:36 UTC):

.. code-block:: text

   SIGNOFF FAIL eureka_demod (not signed off): 29 passed; failed: electrical, faults; not applicable: rebuilt, levels, record

- Passed: lock, design, structure, size, antenna, placement, bench (19 of
  19), equiv (6 of 6), grid, parasitics, corners, slack (63 of 63; setup
  +0.284 ns and hold +0.022 ns, as in release 1.0, on paths that the ECO
  does not touch), frozen (7 of 7, with the 291 swept cells and the added
  flop excepted), crossings, coverage, exceptions, constrained, clocks, sdc,
  macros, lvs, power, routing, gatesim (24 of 24), ir, mutants, drc, goals
  and rtl (6 of 6). The ``rtl`` check, which reported 6,656 registers in
  run 18, passes once ``hrdata[0]`` is right, as run 18's probes suggested.
- electrical: ``_202614_/Y`` and ``u_regs.write_index[2]$_DFFE_PN0P_/Q``
  drive nine loads, one over the kit's limit. Each is a routed driver that
  had eight loads and took one new load: every copy of its signal was full,
  and a single new load cannot go behind a buffer alone. Fixed in run 21,
  where one buffer takes the new load and a routed load nearest it.
- faults: ``regs_unknown_after_reset`` failed on the clean copy, which had
  no synthesized netlist of release 1.0: the build folder is over 3 GB
  with the ECO beside the base, and sign-off's copy then leaves out built
  files of over 1 MB that no check reads. The fault now names the netlist
  under ``needs``; ``--only faults`` then passed 6 of 6 (419 s).
- record: figures written, not compared (``runs/signoff.csv``).
- Own checks: scan shift (all eight chains, the new flop among them),
  four-state and the controller simulation on the final netlist passed; the
  long packets passed on the RTL.

Run 21
------

Run 21 is ``make eco`` of 075b4ef (run 20 with the fanout fix) in the clean
clone, at 3 threads while run 20's sign-off ran beside it. The fix worked:
one fanout buffer each took the new load and the nearest routed load of
``u_regs.write_index[2]`` and ``_017683_`` (37 fanout buffers, 650 logic
cells added, 291 swept, no start cell of logic moved or resized; the
``[frozen]`` exceptions equal run 20's). The router's first round ended
clean after four passes (1,437, 876, 787, 10, 0), but the antenna check
then needed three repair rounds (2, 1 and 1 diodes), each with a whole
router pass, and one net still broke the rule after the third. The stage
took 3 h 03 min.

``signoff run --only electrical,antenna,routing,frozen,equiv,slack -j 12``
on its database:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 76 s
           fail nets: 1 nets break an antenna rule: net31482 on Metal3 at eco__200967_/A (ratio 374.00, at most 200.00)
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  electrical   28 of 28 items passed, 113 s
   PASS  slack        63 of 63 items passed, 114 s
   PASS  frozen       7 of 7 items passed, 133 s

(routing had not finished when this was written.) ``net31482`` is a routed
net of release 1.0, about 950 um from its driver ``place31483`` to its
farthest load, which the ECO reused as the nearest copy of its signal for
a new ``sg13g2_inv_1`` and a new ``nand2_1``. The three diodes that the
repair rounds added went to x = 882 um, 80 um from the new inverter at
x = 803 um, whose small gate the long Metal3 segment breaks: the region
around the new cells had no free site left. The ECO now takes every fill
cell out (not decap) before its first antenna repair, so that a diode can
stand next to the gate it protects; fill goes back at the end as before.
Not yet run.

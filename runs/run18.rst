Run 18: the first ECO of release 1.1 on run 17's routed database
================================================================

Run 18 is the first pass of the ECO stage (``make eco``) that puts the
counter-clearing snapshot of release 1.1 into release 1.0's routed database,
and a whole sign-off run on its result. The base is run 17's build of
f64a18e, copied unchanged into the build folder (every input of it equals
f64a18e's, which ``make base`` checks against ``eco/base_inputs.sha256``).
The patched RTL was synthesized by the flow's own script, 10 threads were
used throughout, and the bench was still release 1.0's.

What the ECO does
-----------------

``flow/eco_cones.py`` compared the old and new synthesized netlists register
by register:

.. code-block:: text

   registers compared: 14167, of which 2 under another name
   registers with a new next state: 193
   registers added: 1

The 193 are the 192 bits of the twelve counters and ``u_regs.hrdata[0]``
(the ID's bit 0). The added register is ``u_regs.snapshot_clear``. Two
registers of traceback engine 2 that synthesis merges with equal ones came
out under the other name of the pair, and are matched by their output net.

In run 18 the script reused every routed net whose value under 4,096 random
input patterns equalled that of a net of the new cone, and copied the rest:
569 cells. ``flow/eco_patch.tcl`` then placed them with every start cell
locked, split nets of more than eight loads (44 buffers), swept 280 cells left
without loads, took out 3,803 fill and decap cells near the new cells,
rerouted the 1,057 touched nets and put fill back. Five antenna diodes were
added after the first routing pass, which cost a second pass of the router.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - try
     - what stopped it
     - what followed
   * - 1
     - ``repair_design``, with routed nets and cells held, stopped on a new
       load of a routed net behind a held pin (RSZ-3006)
     - fanout is split by the script itself, by place, eight loads a group
   * - 2
     - the script was edited while it ran, and after both routing rounds
       OpenROAD failed on a command that no version of the script holds
       (``invalid command name "incter]"``). The edit had inserted lines above
       that point, so the interpreter most likely read the changed file
     - the same script was run again unchanged
   * - 3
     - antenna diodes inserted at global route, before the first detailed
       pass, left a routed pin without access (DRT-1231)
     - antennas are repaired only on detailed wires
   * - 4
     - ran through: 1,730 router violations after the first pass, 0 after
       the fifth, then a second routing round for the five diodes, 45
       minutes in all
     - judged below

Sign-off of try 4
-----------------

``signoff run signoff/eureka_demod.toml -j 10``, with the own checks beside
it:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - passed
     - lock, design, size, placement, structure, antenna, grid, parasitics,
       corners, crossings, constrained, clocks, sdc, exceptions, macros, lvs,
       power, routing, ir
   * - bench, gatesim, coverage, mutants
     - failed, since release 1.0's bench expects ID 0x4544_0100 (run
       ``regs``, and the early ID reads of ``reset_each``, ``thresholds`` and
       ``fifo_full``)
   * - frozen
     - 6 of 7: the 3,803 fill and decap names listed as exceptions match no
       change, since the placement check does not count them. Placement
       and clock tree passed with the 280 swept cells and the added flop
       excepted
   * - equiv
     - 14,007 of 14,008 registers proved, ``u_regs.hrdata[0]`` differs
   * - electrical
     - the ``hclk`` leaf that the new flop joined drives 9 clock pins, one
       over the kit's fanout limit
   * - slack
     - setup -0.568 ns at the slow corner in ``func`` and ``capture``, on
       ``u_regs.g_fe_counter[2].u_counter.count[0]`` to itself, 3 endpoints
   * - rtl
     - 6,656 of 13,902 registers reported as differing, in units that the
       ECO did not touch, against none in run 17 (see below)
   * - own checks
     - scan shift (all eight chains, the new flop included) and the
       controller simulation pass. Four-state failed on the ID, whose bench
       was still release 1.0's

Causes and fixes
----------------

- ``u_regs.hrdata[0]``: the formal check found input states in which the
  patched cone differs. Random values had made a routed net of the register
  read multiplexer look equal to a new one, though the two differ in a few
  address states that random patterns rarely reach. Nets are now reused only
  on an equal structure (the same cells down to registers, ports and
  constants, buffers and drive strength aside), which is sound, and more
  of the cone is copied.
- The setup miss: the worst path runs through the old saturation chain of
  the counter, then through a reused net far from the counter
  (``eco_fanout_35``, then a routed buffer), and ends on two new
  ``sg13g2_o21ai_1`` cells driving 43 and 38 fF. New cells were placed at
  the mean of the routed drivers of their reused inputs, which could lie far
  away. They are now placed at the centre of the registers that they feed.
- The clock leaf: the new flop now takes the nearest leaf of its tree that
  has fewer than eight loads, and its chain place ahead of a register on that
  leaf.
- The fill and decap exceptions are dropped from ``eco/frozen.toml``.
- The ``rtl`` check: three runs of that check alone, each 13 to 17 minutes,
  told the cases apart. Run 17's layout against release 1.0's configuration
  passes (6 of 6). The same layout against release 1.0's RTL copied under
  ``build/eco/`` passes too, so the place of the sources does not matter.
  The same layout against release 1.1's patched RTL fails just as run 18
  did (6,742 registers reported, 399 without partner), although only
  ``u_regs`` differs. So the check reports a layout that differs from its
  RTL in a few registers with thousands of points, and run 18's failure is
  taken to follow its real difference at ``u_regs.hrdata[0]``. That rests
  on these runs and was not proved: the next ECO's ``rtl`` result settles
  it.
- Bench and four-state: release 1.1's bench and four-state bench
  (``eco/tb.patch``, ``eco/four_state.patch``).

Run 19
------

Run 19 is ``make eco`` with those fixes: routed nets reused only on equal
structure, new cells placed at the centre of the registers that they feed,
and the new flop on a leaf with room. Its first try crashed in the global
router's incremental update (signal 11 in ``updateDirtyRoutes``) after the
cells were placed. Dead nets had been destroyed after the router began to
follow the edits, so they are now destroyed only after routing. The second
try got through global routing.

Structural reuse copies 1,040 cells instead of 569. Placed at their
registers, where fill and decap had been cleared only within 12 um of each
cell's first place, they moved 98 um on average in legalization (187.8 um at
most, against 4 um on average in run 18), and the router's wire length after its
second pass was about 375 mm over run 17's (run 18's final: 50 mm over). The router did not converge like
run 18's:

.. list-table::
   :header-rows: 1

   * - router pass
     - run 18 violations
     - run 19 violations
   * - 0
     - 1,730
     - 10,882
   * - 1
     - 883
     - 7,413
   * - 2
     - 861
     - 6,492
   * - 3
     - 20
     - 6,164

Run 19 was stopped there, because its sign-off could not have finished in
this session. The next ECO run should keep run 18's placement of new cells
beside their sources and sinks, take fill out in proportion to the cells
that a cluster needs, and keep structural reuse, which is what makes the
patched netlist provably equal. Its result was not judged.

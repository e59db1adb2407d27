ECO stage on run 6
==================

``flow/eco.tcl`` repairs setup, hold and antennas on the routed database and
writes a flow variant (``eco``) for the flow's final report and GDS. On run 6's
``6_final.odb`` it first extracts parasitics with the platform's rules and
reads them for both corners::

   ECO before:
   worst slack max -1.708
   worst slack min -0.105
   tns max -134.63

Every attempt then stopped inside ``repair_timing -setup``, four threads,
OpenROAD as installed:

.. list-table::
   :header-rows: 1

   * - attempt
     - setting
     - where it stopped
   * - 1
     - extracted view, ``global_route -start_incremental`` before repair
     - signal 11 in ``rsz::Resizer::stitchTrees`` from ``UnbufferMove``, in
       the first pass
   * - 2
     - as 1 with ``-skip_buffer_removal``
     - ``RSZ-0074 Failed to build tree from global routes`` (net
       ``_060690_``), after 40 passes had taken WNS to -0.71 ns
   * - 3
     - placement estimates, incremental global route started before repair
     - the same ``RSZ-0074`` on ``u_bmu.position[10]``
   * - 4
     - placement estimates, no global route until after repair
     - signal 11 in ``grt::GlobalRouter::addDirtyNet`` from
       ``odb::dbInst::swapMaster`` (a cell resize)

The first three show the repair asking the global router for trees of nets
that only have detailed wires, and the fourth that the global router's
callbacks stay attached to the database even without a global route in the
session. The script stays as the flow's ECO stage (``make eco``), but the hand-off
views and the sign-off run take the routed base database until the repair
runs through. The next attempt will read the DEF into a fresh database, which
carries no router state, or repair only hold with ``insert_buffer``, which does
not resize cells.

Attempt 5: an explicit ECO
--------------------------

The stage was rewritten so that nothing calls the tool's repair
(``flow/eco_plan.tcl``, ``flow/eco.tcl``). A planning session extracts the
routed database, reads the failing paths as JSON (``report_checks -format
json``) and writes plain edits: one step up in size for the slowest stage of
each failing setup path that has a stronger cell, and one delay cell ahead of
each failing hold endpoint. A fresh session removes plain fill everywhere and
decap within about 15 to 30 um of each edit, opens ``global_route
-start_incremental``, applies the edits (``swapMaster``, ``insert_buffer``,
delay cells for macro pins beside the pin's driver), legalizes, removes the
wires of every net of a changed or moved cell, closes the incremental global
route and runs ``detailed_route``, then the antenna check and fill.

Two faults were found on the way: the timer's JSON carries warnings ahead of
the report, and the database stores instance names with escaped brackets, so
cells and pins are now found through the timer. A first apply stopped in
detailed placement (``DPL-0036``) because the delay cells for SRAM inputs were
placed at the pins, inside the macro halo.

On run 6's ``6_final.odb``, four threads, flow SDC and the flow's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - edits
     -
     - 432 resizes, 29 delay cells, 1,440 nets rerouted
   * - worst setup slack (ns)
     - -1.708
     - -1.073
   * - setup TNS (ns)
     - -134.63
     - -26.82
   * - worst hold slack (ns)
     - -0.105
     - -0.017
   * - detailed-route violations
     - 0
     - 0
   * - antenna violations (tool's check)
     - 8 nets
     - 0

The stage ran through without a crash in about 75 minutes. One round does not
close run 6, whose RTL is older than the freeze; the ECO database was not
judged by ``signoff run``. Hold misses at output ports are left to the
report.

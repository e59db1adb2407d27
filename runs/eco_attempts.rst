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

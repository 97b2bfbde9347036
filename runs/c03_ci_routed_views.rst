c03: CI with coverage and the routed partition's views
======================================================

``.ci/run`` ran on a fresh clone of commit d8dad1b with an empty ``HOME``
and no build folder. ``make ci`` now also runs the sign-off tool's coverage
check at both levels, and the top's early check reads the partition's views
written from its routed layout, so CI routes the partition. It passed in
30 min 31 s (1,831 s), three jobs at a time on 4 threads each, while the
top's full sign-off run (6 jobs) and a partition bench run (4 jobs) loaded
the same 15 cores; c02 took 24 minutes on a lighter load. The 20 minutes
aimed at were not reached, and the run stays well inside the three hours
allowed.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - lock, design, bench, coverage at each level
     - PARTIAL; design 14 of 14, bench 15 and 17, coverage 3 of 3 at both
       levels (lock not applicable in a clone without the lock folder)
     - about 2 min each
   * - early check, partition
     - PARTIAL; sdc 29 of 29, constrained 26 of 26, exceptions 3 of 3
     - 940 s
   * - early check, top
     - PARTIAL; sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3
     - 434 s
   * - mutants, partition and top
     - passed
     - 1,092 s and 1,481 s
   * - partition through scan stitch, equivalence, floorplan check
     - passed; equivalence exit 0
     - a few minutes

The commits after d8dad1b change the top's route stage (a slew repair that
the partition does not use) and documents; none touches a step that CI
runs but the partition's route, whose commands are unchanged.

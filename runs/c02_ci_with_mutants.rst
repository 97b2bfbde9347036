c02: CI with the mutation check
===============================

``.ci/run`` ran on a fresh clone of commit 765a7d2 with an empty ``HOME``
and no build folder, with the mutation check at both levels now in
``make ci``. It passed in 23 min 55 s (three jobs at a time, 4 cores a
sign-off run, on a machine that other builds loaded to about 15), over the
20 minutes aimed at and well inside the three hours allowed.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - lock, design, bench at each level
     - PARTIAL, design and bench passed (13 and 15 items)
     - about 1 min each
   * - partition through scan stitch, equivalence, floorplan check
     - passed; equivalence exit 0 in both steps
     - about 2 min
   * - early check, partition
     - PARTIAL; sdc 29 of 29, constrained 26 of 26, exceptions 3 of 3
     - 739 s
   * - early check, top
     - PARTIAL; sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3
     - 368 s
   * - mutants, partition
     - passed, 8 survivors
     - 942 s
   * - mutants, top
     - passed, 4 survivors
     - 1,377 s

The lock printed N/A because no shared lock lies beside the clone. The top's
mutation check is the longest step, so it sets the CI time; the bench has
grown by two runs since this commit.

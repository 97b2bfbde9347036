c06: CI within twenty minutes
=============================

``.ci/run`` ran on a fresh clone of commit 4c81fa4 with an empty ``HOME``
and no build folder, while the top's full sign-off run of s03 held six
cores of the same 15. It passed in 17 min 33 s (1,053 s), against 30 min 31
s for c03.

CI no longer routes the partition: the top's early check reads partition
views written from the placed partition, with estimated wires. The two
mutation runs, its longest steps, start first with five jobs each, and four
steps run at a time.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - mutants, partition and top
     - passed
     - 697 s and 1,049 s
   * - lock, design, bench, coverage at each level
     - PARTIAL; design 14 of 14, bench 15 and 17, coverage 3 of 3 at both
       levels (lock not applicable in a clone without the lock folder)
     - 93 s and 96 s
   * - partition through scan stitch, equivalence of that netlist against
       the RTL, floorplan check
     - passed; both equivalence runs EQUIVALENT (exit 0)
     - about 3 min
   * - early check, partition
     - PARTIAL; sdc 29 of 29, constrained 26 of 26, exceptions 3 of 3
     - 595 s
   * - early check, top
     - PARTIAL; sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3
     - 390 s

Two CI runs before it failed and were fixed: c04 (1,829 s, under the load
of two sign-off runs) on the floorplan check's count of flops without a
scan twin, and c05 when the partition's view step looked for the SPEF of a
placed partition.

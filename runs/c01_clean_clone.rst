c01: CI from a clean clone
==========================

``make ci`` ran once on a fresh clone with the flow files of this change
laid over it, an empty ``HOME`` and no build folder, through ``.ci/run``. It
passed in 620 s, with two jobs at a time, 4 threads a tool and 4 cores a
sign-off run, on a machine that other builds loaded to about 15.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``signoff lock``
     - N/A, no shared lock beside the clone
     - 0 s
   * - partition: lock, design, bench
     - PARTIAL, 2 passed
     - about 1 min
   * - top: lock, design, bench
     - PARTIAL, 2 passed
     - about 1 min
   * - partition flow through the scan stitch
     - passed
     - 35 s
   * - equivalence, RTL to synthesis and synthesis to stitch
     - exit 0 in both jobs
     - under 1 min
   * - floorplan check on the stitched DEF
     - targets met, chains of 5,195 and 5,195
     - 1 s
   * - partition early check
     - PARTIAL, sdc 29 of 29
     - 550 s
   * - partition detailed placement and views, top flow through the stitch
     - passed
     - about 1 min
   * - top early check
     - PARTIAL, sdc 31 of 31
     - 405 s

The two early checks take most of the time and run side by side, after the
partition's and the top's stitch. The top's check starts last, since it waits
for the partition's placement, its views and the top's own stages, so it is
the first step that ``ci`` asks for. On 15 free cores the run should stay well
under 20 minutes; ``CI_JOBS`` and ``SIGNOFF_JOBS`` set the parallelism. The
mutants run is not in the list yet (``CI_MUTANTS``).

The clone held the committed RTL, not the text that the RTL owners were
editing at the time, so its netlist had 10,390 partition registers against
11,037 in p09.

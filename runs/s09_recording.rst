s09: the recording sign-off of release 1.3 with the port mends
==============================================================

This run laid out both levels from the RTL with the five port mends (run
v03) and the top's flow with ``test_mode`` free (run t14), and ran the full
sign-off at both levels with ``--record`` and every own check. It was not
one ``make signoff`` from a clean checkout: the partition was built and
signed off first, and the top followed in the same build folder once its
RTL was mended, as below. The partition's inputs (its RTL, constraints,
flow and settings) are the same in every commit from 5003d2a to f428834.

Course of the run
-----------------

1. A fresh clone of commit 5003d2a, with an empty build folder: ``make -j2
   signoff-partition THREADS=4 PARTITION_SIGNOFF_JOBS=8``. The partition
   gave SIGNOFF PASS (29 checks), with figures equal to run p24's.
2. The clone was brought to commit f428834 (the port mends), and ``make -k
   -j2 signoff-precoder own-checks THREADS=4 -o signoff-partition`` built the
   top. The new Makefile made the partition's synthesis out of date, and
   make rebuilt it as a prerequisite of the top's netlist, with the top's
   list of allowed flip-flops, which make passes on to prerequisites: 46,484
   cells against 46,427, and a different partition. The run was stopped.
   Both levels' synthesis settings were made private (commit f428834), the
   partition was synthesized again through ``partition-final``, and its
   DEF, LEF and Liberty views came out byte-identical to step 1's.
3. The top's sign-off then failed on one check::

      FAIL  levels       0 of 1 items passed, 0 s
              fail precoder_partition: no run of its own has judged this GDS; see 'signoff help levels'
      SIGNOFF FAIL precoder (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, record

   The stream of step 2 holds new timestamps, so its GDS differs from the
   one that step 1 judged, although it was written from the same DEF. Its
   power and IR checks therefore counted the partitions at 0 mW (12.29 mW
   for the block). Every other check passed, DRC among them (2,890 s).
4. The partition's sign-off was run again on the GDS in place (SIGNOFF PASS,
   29 checks, every figure equal to step 1's), and then the top's
   (``make -k signoff-precoder THREADS=4 -o signoff-partition``).

The top's second run ended::

   PASS  drc          3 of 3 items passed, 2296 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS precoder: 30 passed; not applicable: frozen, antenna, rebuilt, record

with ``note: each precoder_partition counts with the 13.88 mW of its own
run`` under its power check. The IR report (doc/ir_report.rst) was made
from these two runs with ``make ir-report IR_REPORT_RUN=s09``.

The own checks ran in step 3 on the same netlists, DEFs and parasitics as
steps 1 and 4, and all passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - runs p24 and t13 (before the mends)
     - this run
   * - partition sign-off
     - slack, electrical, clocks and power only
     - SIGNOFF PASS, 29 checks
   * - top sign-off
     - slack, electrical and clocks only
     - SIGNOFF PASS, 30 checks
   * - partition setup (SS) and hold (FF)
     - +49.7 ps, +10.8 ps
     - +49.7 ps, +10.8 ps
   * - top setup (SS) and hold (FF)
     - +160.7 ps, +13.7 ps
     - +159.6 ps, +1.9 ps
   * - flat setup (SS) and hold (FF)
     - +43.0 ps, +11.0 ps
     - +43.0 ps, +2.1 ps
   * - ``clk`` pin to any flip-flop, SS / TT / FF
     - 417 / 318 / 266 ps
     - 419.8 / 324.8 / 274.3 ps
   * - partition pin to its flip-flops, SS
     - 218.4 ps
     - 217.4 ps
   * - skew within a partition and across the hierarchy, SS
     - 30.6 ps, 33.8 ps
     - 30.6 ps, 42.3 ps
   * - partition power, peak window
     - 13.88 mW
     - 13.88 mW
   * - top's own cells, peak window
     - 12.39 mW
     - 12.29 mW
   * - block power, peak window
     - 123.4 mW (two runs added, run w02)
     - 123.3 mW (goal 123.5 mW)
   * - static drop at 1.25 times peak, both levels added
     - release 1.2's 1.35% VDD, 1.56% VSS
     - 1.02% VDD, 1.12% VSS (top alone 0.62% and 0.70% at peak)
   * - top synthesis cells (sign-off's count)
     - 33,904 (synthesis's log)
     - 33,089
   * - top flip-flops, clock gates
     - 13,510, 293
     - 13,516, 294
   * - ``test_mode`` tree, worst slew
     - not repaired
     - 105.1 ps, 24 buffers (run t14)

The top's hold margin fell from +13.7 to +1.9 ps. The worst hold endpoints
are all shift paths into the row DFT's gated stages (``SI`` pins of
``u_dft_row.u_dft8``), whose capture clock, behind the DFT's unit gate and
a second-level tree, comes about 45 ps after the launch at FF. The scan
order of the mended RTL put merge-stage and ingress flip-flops ahead of
them, and detailed routing took up to 18 ps off the route stage's 20 ps
margin on them. A trial on a copy of this layout, with the top's ECO stage
repairing hold to a floor under the sign-off modes' case analysis, added
749 buffers for a floor of 8 ps and 2,759 for 15 ps, each on a branch from a
flip-flop output that also drives function logic and toggles with it. With
the block 0.2 mW under its power goal, that trial was not taken, and the
margin stays positive at +1.9 ps.

The skew across the hierarchy grew from 33.8 to 42.3 ps at SS, inside both
the limit (100 ps) and release 1.1's 55 ps, from the spread of the spine's
gated flip-flops (377.6 to 419.8 ps at SS, against 383.2 to 408.6 ps for
the ungated ones).

What this run leaves open
-------------------------

- It is a recording run, not a release run: the partition's sign-off ran on
  an earlier commit with the same partition inputs, and the top's in the
  same build folder later. One ``make -j2 signoff THREADS=4 RELEASE=1`` from
  a clean checkout has not been made on these commits.
- A rebuilt stream, even from the same DEF, needs the partition's sign-off
  again before the top's, since the levels check compares the GDS files.

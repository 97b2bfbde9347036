s07: the first sign-off of the top's ECO
========================================

``make -j2 signoff THREADS=4`` ran on a fresh clone of commit f1618c5 with
an empty build folder and an empty home directory, in a clean environment,
as run s06 did. It built release 1.1's partition and top from synthesis to
GDS, then the patched RTL's synthesis and the ECO of the top (run e01's
stage), ran the partition's full sign-off with ``--record``, and beside it
the own checks on the ECO's layout.

The partition gave SIGNOFF PASS (28 checks), with every figure equal to
release 1.1's, so runs/signoff.csv did not change for it::

   PASS  gatesim      24 of 24 items passed, 1875 s
   PASS  mutants      2 of 2 items passed, 2062 s
   PASS  power        3 of 3 items passed, 2719 s
   PASS  ir           2 of 2 items passed, 2831 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both scan flushes failed, on the SRAM model's new read count and not on
the chains, which flushed correctly::

   ERROR: sim/fakeram_256x64.sv:97: scan_flush_tb.dut.u_partition_5.u_ram_weight.u_macro: word 208 read 3 times since it was written, at 55415.000 ns
   sim checks: FAIL, build/checks/sim/precoder/scan_flush.log (exit 1)

Scan shift drives the SRAM pins from the chains, so no functional rule
holds there; ``+ram_clock_free``, which the scan flush gives, now turns off
the read count as well as the clock check (commit 49607be). With that
model, both scan flushes passed on this run's netlists (2 and 17 chains).
Every other own check passed on the ECO's layout: layout figures, clock
gates (the top's 13,510 flip-flops, 7,151 behind a gate, as in release
1.1), the four-state check on the patched RTL and the netlists, flat timing
(setup +42.5 ps at SS, hold +8.7 ps at FF, insertion 446.4 ps, skew 55.3
ps across the hierarchy and 19.5 ps within a partition, all as in release
1.1) and block BIST with the TAP, 10 of 10 runs, the bist_stuck run with
its reset sessions among them.

Without ``-k``, make started no new job after the failed own check, so the
top's sign-off never started, and make ended after the partition's run
(3,100 s). The top's sign-off was then run by hand in the same clone and
build, as the Makefile runs it: ``signoff run -j 8
signoff/precoder_eco.toml --out build/signoff/precoder_eco --record``.
``make signoff`` now runs the sign-off and the own checks with ``-k``
(commit 26541c9).

The top
-------

The ECO's sign-off took 4,394 s and gave SIGNOFF PASS with 30 checks,
frozen and levels among them, and wrote its figures to runs/signoff.csv
under ``precoder_eco``::

   PASS  frozen       6 of 6 items passed, 418 s
   PASS  equiv        6 of 6 items passed, 468 s
   PASS  power        5 of 5 items passed, 1169 s
   PASS  ir           2 of 2 items passed, 1514 s
   PASS  gatesim      24 of 24 items passed, 1632 s
   PASS  mutants      2 of 2 items passed, 2840 s
   PASS  drc          3 of 3 items passed, 4377 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS precoder_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (s06)
     - ECO (s07)
   * - setup slack, worst mode, SS
     - +144.6 ps
     - +144.6 ps
   * - hold slack, worst mode, FF
     - +11.2 ps
     - +11.2 ps
   * - power in the peak window (goal at most 171.8 mW)
     - 171.74 mW
     - 171.74 mW
   * - top's IR drop at peak power
     - 0.98%
     - 0.98%
   * - synthesized cells
     - 34,385
     - 34,356 (the patched RTL's synthesis, which only the equivalence
       check reads)
   * - cells added, removed, resized, moved (frozen)
     - 
     - 155, 0, 0, 0
   * - nets rerouted (frozen)
     - 
     - 308 by the frozen check's count; the stage counts 155 new nets and
       152 rerouted
   * - wire length
     - 633,884 um
     - 634,341 um
   * - mutation check
     - 29 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 98.4%, 95.0%
     - 98.4%, 95.2%

The frozen check held placement, ports, pins, pin order, outline and the
clock tree to release 1.1's routed top with no exception. The one surviving
mutant at the top is corner_turn's, which keeps its written reason (the
plan, Mutants that survive). The partition's figures and the top's timing
and power are release 1.1's, and the record check of a release run will
compare the ECO with these rows.

Hand-off (run h06)
------------------

``make handoff THREADS=4`` on this build took 1,075 s. It took the top's
GDS, netlist, abstract, SPEF and IR from the ECO, wrote the nine
stand-alone SDCs from the ECO's netlist and parasitics, and all five
read-backs passed::

   handoff_lef: precoder 596.754 x 332.1 um, 606 signal pins, 396 bump feed points met
   handoff_lef: precoder_partition 139.698 x 139.86 um, 557 signal pins met
   handoff_liberty: 18 interface checks met
   handoff_gds: build/handoff/precoder/precoder.gds holds 263 cells under precoder, each defined once
   handoff_sdc_check: every port slack of 9 mode and corner cases within 1.0 ps of the flow's SDC

doc/ir_report.rst was regenerated from this run (``make ir-report
IR_REPORT_RUN=s07``); its figures and drop map are release 1.1's.

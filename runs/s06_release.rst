s06: release 1.1
================

``make -j2 signoff THREADS=4 RELEASE=1`` ran on a fresh clone of commit
57eb28a with an empty build folder and an empty home directory, in a clean
environment (only ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set). The Makefile's defaults gave the partition's sign-off
12 jobs and the top's 8, as in runs s04 and s05. Both levels were built from
synthesis to GDS, and both full sign-off runs were made with ``--release``,
at which the sign-off tool also holds every recorded figure to
runs/signoff.csv (run s05's figures) and each level's goals, the power
goals among them. The project's own checks ran beside the sign-off runs.
The run took 2 h 15 min (8,127 s) on 15 cores, against 10,258 s for
run s05 on the same layout, which shared the machine with CI run c08; the
partition's sign-off took 3,206 s (s05: 3,988 s) and the top's 4,652 s
(s05: 5,766 s). ``make handoff THREADS=4``
then built every view from this build and read them back (below).
Release 1.1 is this commit, 57eb28a.

::

   PASS  equiv        6 of 6 items passed, 274 s
   PASS  slack        54 of 54 items passed, 405 s
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  gatesim      24 of 24 items passed, 1811 s
   PASS  mutants      2 of 2 items passed, 2033 s
   PASS  power        3 of 3 items passed, 3072 s
   PASS  ir           2 of 2 items passed, 3206 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

   PASS  slack        63 of 63 items passed, 746 s
   PASS  power        5 of 5 items passed, 1200 s
   PASS  gatesim      24 of 24 items passed, 1275 s
   PASS  clocks       33 of 33 items passed, 1293 s
   PASS  ir           2 of 2 items passed, 1627 s
   PASS  mutants      2 of 2 items passed, 3099 s
   PASS  drc          3 of 3 items passed, 4652 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS precoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals, as the sign-off tool gave them:

::

   partition  die_area_um2          19538 (at most 20420)
   partition  power_mw              19.638 (at most 19.7)
   precoder   die_area_um2          1.9818e+05 (at most 2.055e+05)
   precoder   bench_carrier_cycles  78569 (at most 90000)
   precoder   bench_rbg_cycles      4641 (at most 5000)
   precoder   power_mw              171.74 (at most 171.8)

This is the first run to hold the power goals, which were set after run
s05 at its figures.

Every figure that the sign-off tool records is equal to run s05's. The two
runs were made at the same thread count. The commits between them
(73fa13c to 57eb28a) add the hand-off SDC scripts, the clock gate check,
the power goals and the Makefile's sign-off job defaults, and change
documents and records; none of them is an input of synthesis or layout.
Both levels' final DEFs are the same files byte for byte as s05's, and so
are the routed and placed pictures of the top and the IR drop map.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (s04)
     - s05
     - release 1.1 (s06)
   * - partition setup, SS
     - +37.7 ps
     - +50.2 ps
     - +50.2 ps
   * - partition hold, FF
     - +6.25 ps
     - +8.74 ps
     - +8.74 ps
   * - top setup, SS
     - +163.9 ps
     - +144.6 ps
     - +144.6 ps
   * - top hold, FF
     - +11.6 ps
     - +11.2 ps
     - +11.2 ps
   * - flat setup, SS, and hold, FF
     - +31.3 ps, +7.7 ps
     - +42.5 ps, +8.7 ps
     - +42.5 ps, +8.7 ps
   * - block insertion, SS, TT, FF
     - 439.1, 330.2, 269.4 ps
     - 446.4, 331.5, 266.9 ps
     - 446.4, 331.5, 266.9 ps
   * - skew across the hierarchy and within a partition, SS
     - 27.6 and 22.1 ps
     - 55.3 and 19.5 ps
     - 55.3 and 19.5 ps
   * - power in the peak window, partition and block
     - 22.53 and 198.41 mW
     - 19.64 and 171.74 mW
     - 19.64 and 171.74 mW
   * - block IR drop at 1.25 x peak, VDD and VSS
     - 1.55% and 1.33%
     - 1.35% and 1.56%
     - 1.35% and 1.56%

The top's setup and hold margins stay below release 1.0's, for the reasons
that run s05's record gives with the paths: the top's worst setup path is
the same DFT adder path, launched from a flip-flop behind a gate 56 ps late
against its capture, and the worst hold path runs between deal stages on
different gates. Both margins are met.

Own checks, all passed: the layout figures of both levels met their
targets; the clock gate check (partition 400 gates, 4,006 of 4,268
flip-flops with a load enable behind one; top 305 gates, 4,079 of 4,704);
the scan flush through 2 and 17 chains; the four-state check with the reset
checks on RTL and netlists at both levels; flat timing in every mode and
corner; and the block's memory BIST and TAP runs on the final netlists,
every SRAM tested. The BIST runs simulate without cell delays, since timing
is signed off by the timer.

::

   summary func SS: setup 42.5 ps, hold 28.5 ps, partition clk delay 209.2 ps, skew 19.5 ps, block insertion 446.4 ps, skew 55.3 ps, top clock propagated: PASS
   summary func FF: setup 344.5 ps, hold 8.7 ps, partition clk delay 126.3 ps, skew 11.8 ps, block insertion 266.9 ps, skew 35.0 ps, top clock propagated: PASS
   summary shift SS: setup 3769.9 ps, hold 28.5 ps, partition clk delay 209.2 ps, skew 19.5 ps, block insertion 446.4 ps, skew 55.3 ps, top clock propagated: PASS
   flat timing: PASS
   scan_flush: PASS, 2 chains
   scan_flush: PASS, 17 chains
   block bist: all 10 runs passed

Hand-off (run h05)
------------------

``make handoff THREADS=4`` ran in this build, on the same commit, and took
794 s. It built the top's abstract views, wrote the nine stand-alone SDCs
(one for each mode and corner) and read every view back. All five
read-back checks passed:

::

   handoff_lef: precoder 596.754 x 332.1 um, 606 signal pins, 396 bump feed points met
   handoff_lef: precoder_partition 139.698 x 139.86 um, 557 signal pins met
   handoff_liberty: 18 interface checks met
   handoff_gds: build/handoff/precoder/precoder.gds holds 263 cells under precoder, each defined once
   handoff_sdc_check: every port slack of 9 mode and corner cases within 1.0 ps of the flow's SDC

The nine SDCs equal those of run h04 below their generated header. The IR
report (doc/ir_report.rst) was written again from this run, with the same
figures and drop map as from run s05.

Not judged
----------

The sign-off tool marks frozen, antenna, rebuilt and faults as not
applicable (no ECO, no antenna rule in the kit's deck, no committed views,
no planted faults), and levels at the partition, which holds no hardened
block. DRC ran on 40 of the partition's 196 windows and on 408 of the top's
2,040, as the tool samples a die of this size, and it left out 18,894
markers at the partition and 569,146 at the top in rules that stock blocks
also break. At the partition, the sign-off tool's RTL comparison rests 839
of its 33,742 compare points on 20,000 random cycles instead of a proof.
The block GDS holds 32 SRAM cells without a layout, since the kit gives the
SRAM as an abstract only, and SRAM timing, power and IR drop rest on a
typical-only model. Shift-mode timing behind the clock gates is judged by
the sign-off tool only (the plan, Clock gates).

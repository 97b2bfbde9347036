s03: one clean build to SIGNOFF PASS at both levels
===================================================

``make -j2 signoff THREADS=4 SIGNOFF_JOBS=12`` ran on a fresh clone of
commit 07afa32 with an empty build folder and an empty home directory:
both levels from synthesis to GDS, the partition's full sign-off run (12
jobs), the top's (6 jobs, the default then) and the project's own
checks. It is the
first clean build with the final reset tree of design review case 18: the
column reset registers cleared by ``rst_n`` itself, and partitions that
take their ``rst_n`` without a pin register. It took 2 h 47 min (10,047 s)
in all on 15 cores, with CI's run c06 beside it for 18 minutes.

::

   PASS  slack        54 of 54 items passed, 429 s
   PASS  coverage     3 of 3 items passed, 430 s
   PASS  drc          3 of 3 items passed, 1806 s
   PASS  rtl          7 of 7 items passed, 1835 s
   PASS  gatesim      24 of 24 items passed, 2057 s
   PASS  mutants      2 of 2 items passed, 2239 s
   PASS  power        3 of 3 items passed, 3444 s
   PASS  ir           2 of 2 items passed, 3589 s
   SIGNOFF PASS partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

   PASS  rtl          6 of 6 items passed, 654 s
   PASS  crossings    11 of 11 items passed, 711 s
   PASS  slack        63 of 63 items passed, 803 s
   PASS  power        5 of 5 items passed, 1547 s
   PASS  gatesim      24 of 24 items passed, 1629 s
   PASS  ir           2 of 2 items passed, 1857 s
   PASS  mutants      2 of 2 items passed, 3797 s
   PASS  drc          3 of 3 items passed, 6202 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS precoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks: the layout figures of both levels met their targets, the scan
flush passed through 2 and 17 chains, the four-state check with the reset
checks passed on RTL and netlists at both levels, flat timing passed in
every mode and corner, and the block's memory BIST and TAP runs passed 10
of 10 on the final netlists, every SRAM tested.

The top's gate-level runs, which failed from seed 2 in runs t11 and s01,
now pass 24 of 24. The rst_n paths are held by the bound of one ``clk``
period: the latest reaches a column register's clear 135 ps after the port
at SS, 1,151 ps inside the bound with the clear's recovery time (flow report
of the final top). Each column register passes the release on a ``clk``
edge, since its D follows the synchronizer's second stage or the previous
column, and those paths are timed as setup and hold between registers.
Removal from the port is not timed, as at the synchronizers, since a column
register's D still holds the cleared value when the port is released.

Margins
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (runs p18, t11, t10)
     - s03
   * - partition setup, SS
     - +43.4 ps
     - +37.7 ps
   * - partition hold, FF
     - +8.1 ps
     - +6.3 ps
   * - top setup, SS
     - +149 ps
     - +163.9 ps
   * - top hold, FF
     - +9.0 ps
     - +11.6 ps
   * - flat setup, SS
     - +36.8 ps
     - +31.3 ps
   * - flat hold, FF
     - +6.5 ps
     - +7.7 ps
   * - block insertion, SS
     - 422.9 ps
     - 439.1 ps
   * - skew across the hierarchy, SS
     - 36.6 ps
     - 27.6 ps
   * - partition IR drop, worst rail
     - 0.27%
     - 0.26%
   * - top IR drop, VDD and VSS
     - 1.01% and 0.81%
     - 1.00% and 0.80%
   * - partition power in the peak window
     - 22.8 mW
     - 22.5 mW

The partition's setup and hold margins fell with the rebuilt layout, not
on a reset path. Its worst setup path is now in the beam union
(``best[2]`` to ``next[4]``), and its worst hold path is the first flop of
scan chain 0 behind ``scan_in[0]``, which the stitch ordered differently.
Removing the pin register changed the netlist, and placements of nearly
equal netlists have been seen to differ by up to 57 ps (runs p09 and p10).
The flat setup miss of 5.5 ps follows from the partition's. No timing
repair was run for these figures, since every one is met with margin and
the layout is the one signed off. The top gained on both: +163.9 ps of setup at SS and +11.6 ps of hold at FF.

Not judged: the sign-off tool marks frozen, antenna, rebuilt, faults and
record as not applicable here (no ECO, no antenna rule in the kit's deck,
no committed views, no planted faults, and a run that records its figures
instead of comparing them). The top's DRC ran on 415 of its 2,074 windows,
with 584,460 markers in rules that stock blocks also break.

After the run, ``make handoff`` built every view from this build and read
them back: the block LEF's 606 signal pins and 432 bump feed points, the
partition LEF's 557 pins, 18 interface checks of the block's Liberty
(worst setup and output margins 283 ps at ``weight_valid`` and 314 ps at
``srs_ready``, worst hold 26 ps at ``scan_in[16]``), and the block GDS's 254
cells, each defined once, with the partition's 218 shared cells equal. The
IR report (doc/ir_report.rst) is written from this run.

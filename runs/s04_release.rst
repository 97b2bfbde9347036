s04: release 1.0
================

``make -j2 signoff RELEASE=1 THREADS=4 SIGNOFF_JOBS=12
PRECODER_SIGNOFF_JOBS=8`` ran on a fresh clone of commit 8695e8e with an
empty build folder and an empty home directory. That commit's defaults
were 4 and 6 sign-off jobs, so the command needs the two settings to
repeat the run there. Both levels were built
from synthesis to GDS, and the full sign-off runs at the partition (12
jobs) and the top (8 jobs) were made with ``--release``. At the release the
sign-off tool also holds every recorded figure to runs/signoff.csv, which
holds run s03's figures. The project's own checks ran beside the sign-off
runs. The run took 2 h 54 min (10,456 s) on 15 cores. ``make handoff``
then built every view from this build and read them back in 103 s.
Release 1.0 is this commit, 8695e8e.

::

   PASS  slack        54 of 54 items passed, 533 s
   PASS  coverage     3 of 3 items passed, 918 s
   PASS  drc          3 of 3 items passed, 2496 s
   PASS  gatesim      24 of 24 items passed, 2636 s
   PASS  mutants      2 of 2 items passed, 2844 s
   PASS  power        3 of 3 items passed, 4326 s
   PASS  ir           2 of 2 items passed, 4504 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

   PASS  slack        63 of 63 items passed, 1076 s
   PASS  power        5 of 5 items passed, 1346 s
   PASS  gatesim      24 of 24 items passed, 1356 s
   PASS  ir           2 of 2 items passed, 1688 s
   PASS  mutants      2 of 2 items passed, 3260 s
   PASS  drc          3 of 3 items passed, 5421 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS precoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure that the sign-off tool records is equal to run s03's. The two
runs were made at the same thread count. Between their commits the layout
scripts differ only in the abstract script's branch for a partition that
is not routed yet, which CI takes, and the routed top's picture is the same
file byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - s03
     - s04
   * - partition setup, SS
     - +37.7 ps
     - +37.7 ps
   * - partition hold, FF
     - +6.25 ps
     - +6.25 ps
   * - top setup, SS
     - +163.9 ps
     - +163.9 ps
   * - top hold, FF
     - +11.6 ps
     - +11.6 ps
   * - flat setup, SS, and hold, FF
     - +31.3 ps, +7.7 ps
     - +31.3 ps, +7.7 ps
   * - block insertion, SS, TT, FF
     - 439.1, 330.2, 269.4 ps
     - 439.1, 330.2, 269.4 ps
   * - block IR drop at 1.25 x peak, VDD and VSS
     - 1.55% and 1.33%
     - 1.55% and 1.33%
   * - power in the peak window, partition and top
     - 22.53 and 198.41 mW
     - 22.53 and 198.41 mW

Own checks: the layout figures of both levels met their targets, the scan
flush passed through 2 and 17 chains, the four-state check with the reset
checks passed on RTL and netlists at both levels, flat timing passed in
every mode and corner, and the block's memory BIST and TAP runs passed on
the final netlists, every SRAM tested. The BIST runs simulate without cell
delays, since timing is signed off by the timer.

::

   run              seed  verdict                        sim ns     wall
   tap                 1  pass                          89145.9    288 s
   tap                 2  pass                          89145.9    237 s
   bist_traffic        1  pass                          62745.9    152 s
   bist_traffic        2  pass                          62745.9     68 s
   bist_stuck          1  pass                          11465.9     18 s
   bist_stuck          2  pass                          11465.9     26 s
   bist_every_high     1  pass                          11465.9     31 s
   bist_every_high     2  pass                          11465.9     27 s
   bist_every_low      1  pass                          11465.9     16 s
   bist_every_low      2  pass                          11465.9     14 s
   block bist: all 10 runs passed

The hand-off read-back passed all four checks: the block LEF's pins and
bump feed points, the partition LEF's 557 signal pins, 18 interface checks
of the block's Liberty (worst setup margin 273.8 ps at ``weight_ready``,
worst output margin 283.1 ps at ``weight_valid``, worst hold 26.3 ps at
``scan_in[16]``), and the block GDS's 254 cells under ``precoder``, each
defined once, with the partition's 218 shared cells equal. The IR report
(doc/ir_report.rst) was written again from this run, with the same figures
and drop map as from run s03.

Not judged: the sign-off tool marks frozen, antenna, rebuilt and faults as
not applicable (no ECO, no antenna rule in the kit's deck, no committed
views, no planted faults), and levels at the partition, which holds no
hardened block. DRC ran on 45 of the partition's 225 windows and on 415 of
the top's 2,074, as the tool samples a die of this size. It left out
19,143 markers at the partition and 584,460 at the top in rules that stock
blocks also break. The block GDS holds 32 SRAM cells without a layout,
since the kit gives the SRAM as an abstract only.

s08: release 1.2
================

``make -j2 signoff THREADS=4 RELEASE=1`` ran on a fresh clone of commit
50b1935 with an empty build folder and an empty home directory, in a clean
environment (only ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set), as runs s06 and s07 did. It built release 1.1's
partition and top from synthesis to GDS, then the patched RTL's synthesis
and the ECO of the top, and ran both full sign-off runs with
``--release``, at which the sign-off tool also holds every recorded figure
to runs/signoff.csv (run s07's rows for the ECO, release 1.1's for the
partition) and each level's goals. The project's own checks ran beside
them on the ECO's layout. The run took 2 h 31 min (9,087 s) on 15 cores:
the partition's sign-off took 3,292 s and the ECO's 5,510 s, most of it
in DRC. It is the first run with ``make signoff`` under ``-k`` and with the
SRAM model that lets the scan flush shift without the read count, and it
needed no step by hand. ``make handoff THREADS=4`` then built every view
from this build and read them back (run h07, below). Release 1.2 is this
commit, 50b1935.

The partition::

   PASS  bench        15 of 15 items passed, 523 s
   PASS  coverage     3 of 3 items passed, 957 s
   PASS  drc          3 of 3 items passed, 1573 s
   PASS  rtl          7 of 7 items passed, 1966 s
   PASS  gatesim      24 of 24 items passed, 2034 s
   PASS  mutants      2 of 2 items passed, 2159 s
   PASS  power        3 of 3 items passed, 3119 s
   PASS  ir           2 of 2 items passed, 3292 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's top::

   PASS  equiv        6 of 6 items passed, 377 s
   PASS  frozen       6 of 6 items passed, 435 s
   PASS  bench        17 of 17 items passed, 890 s
   PASS  slack        63 of 63 items passed, 1063 s
   PASS  gatesim      24 of 24 items passed, 1443 s
   PASS  power        5 of 5 items passed, 1555 s
   PASS  ir           2 of 2 items passed, 2015 s
   PASS  mutants      2 of 2 items passed, 3026 s
   PASS  drc          3 of 3 items passed, 5510 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS precoder_eco: 31 passed; not applicable: antenna, rebuilt, faults

The goals, as the sign-off tool gave them::

   partition     die_area_um2          19538 (at most 20420)
   partition     power_mw              19.638 (at most 19.7)
   precoder_eco  die_area_um2          1.9818e+05 (at most 2.055e+05)
   precoder_eco  bench_carrier_cycles  78569 (at most 90000)
   precoder_eco  bench_rbg_cycles      4641 (at most 5000)
   precoder_eco  power_mw              171.74 (at most 171.8)

The frozen check compared the ECO's routed top with release 1.1's, which
this run built again: placement, ports, pins, pin order, outline and clock
tree unchanged, 155 cells added, 0 removed, resized or moved, 308 nets
rerouted. The three final DEFs (release 1.1's partition and top, and the
ECO's top) are byte for byte the same as run s07's, and every figure that
the sign-off tool records equals s07's, at the same thread count.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (s06)
     - ECO, recording run (s07)
     - release 1.2 (s08)
   * - partition setup, SS, and hold, FF
     - +50.2 ps, +8.74 ps
     - +50.2 ps, +8.74 ps
     - +50.2 ps, +8.74 ps
   * - top setup, SS, and hold, FF
     - +144.6 ps, +11.2 ps
     - +144.6 ps, +11.2 ps
     - +144.6 ps, +11.2 ps
   * - flat setup, SS, and hold, FF
     - +42.5 ps, +8.7 ps
     - +42.5 ps, +8.7 ps
     - +42.5 ps, +8.7 ps
   * - block insertion, SS, TT, FF
     - 446.4, 331.5, 266.9 ps
     - 446.4 ps at SS
     - 446.4, 331.5, 266.9 ps
   * - skew across the hierarchy and within a partition, SS
     - 55.3 and 19.5 ps
     - 55.3 and 19.5 ps
     - 55.3 and 19.5 ps
   * - power in the peak window, partition and block
     - 19.64 and 171.74 mW
     - 19.64 and 171.74 mW
     - 19.64 and 171.74 mW
   * - top's wire length
     - 633,884 um
     - 634,341 um
     - 634,341 um
   * - bench runs on the top's RTL
     - 12, without the new checks
     - 12 of 12 pass
     - 12 of 12 pass, 24 of 24 on each level's netlist
   * - mutation check, partition and top
     - 28 of 30 and 16 of 20; 29 of 30 and 18 of 20
     - 28 of 30 and 18 of 20; 29 of 30 and 20 of 20
     - the same as s07

Own checks, all passed on the ECO's layout: the layout figures of both
levels; the clock gate check (partition 400 gates, top 305); the scan
flush through 2 and 17 chains, every chain's bits compared with none wrong
or unknown; the four-state check with the reset checks on the patched RTL
and the netlists at both levels; flat timing in all nine mode and corner
cases; and the block's memory BIST and TAP runs on the final netlists, 10
of 10, the bist_stuck run's three reset sessions among them.

::

   summary func SS: setup 42.5 ps, hold 28.5 ps, partition clk delay 209.2 ps, skew 19.5 ps, block insertion 446.4 ps, skew 55.3 ps, top clock propagated: PASS
   summary func FF: setup 344.5 ps, hold 8.7 ps, partition clk delay 126.3 ps, skew 11.8 ps, block insertion 266.9 ps, skew 35.0 ps, top clock propagated: PASS
   flat timing: PASS
   scan_flush: PASS, 2 chains
   scan_flush: PASS, 17 chains
   four_state: PASS, no control output unknown after reset
   block bist: all 10 runs passed

Hand-off (run h07)
------------------

``make handoff THREADS=4`` ran in this build, on the same commit, and took
1,010 s. It took the top's GDS, netlist, abstract, SPEF and IR
from the ECO, wrote the nine stand-alone SDCs, and all five read-backs
passed::

   handoff_lef: precoder 596.754 x 332.1 um, 606 signal pins, 396 bump feed points met
   handoff_lef: precoder_partition 139.698 x 139.86 um, 557 signal pins met
   handoff_liberty: 18 interface checks met
   handoff_gds: build/handoff/precoder/precoder.gds holds 263 cells under precoder, each defined once
   handoff_sdc_check: every port slack of 9 mode and corner cases within 1.0 ps of the flow's SDC

The nine SDCs equal run h06's below their generated header. doc/ir_report.rst
was written again from this run (``make ir-report IR_REPORT_RUN=s08``); only
the run and commit that it names changed, and its drop map is the same file.

Not judged
----------

The sign-off tool marks antenna, rebuilt and faults as not applicable at
both levels (no antenna rule in the kit's deck, no committed views, no
planted faults), and frozen and levels at the partition, which changed
nothing and holds no hardened block. DRC ran on 40 of the partition's 196
windows and on 408 of the top's 2,040, as the tool samples a die of this
size, and it left out 569,150 markers at the top in rules that stock
blocks also break. The block GDS holds 32 SRAM cells without a layout, and
SRAM timing, power and IR drop rest on a typical-only model, so they are
estimates. The top's bench runs took 44 s of Verilator time in all, on
which the sign-off tool notes that over 40 s slows its gate-level and
mutation checks; it is a note, not a miss.

Release 1.1's own top (signoff/precoder.toml) was built in this run as the
ECO's start but not signed off. Its bench fails the bist_stuck run, which
stays listed in signoff/pending for that configuration.

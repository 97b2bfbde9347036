s05: the gated layout signed off from one clean build
======================================================

``make -j2 signoff`` ran on a fresh clone of commit 73fa13c, with an empty
build folder and an empty home directory, at the Makefile's defaults
(``THREADS=4``, 12 jobs for the partition's sign-off run and 8 for the
top's). Both levels were built from synthesis to GDS with the clock gates
of run p21, the partition's outline of 137.538 x 137.7 um and the block's
of 596.754 x 332.1 um. The full sign-off runs at the partition and then at
the top recorded their figures in runs/signoff.csv, and the project's own
checks ran beside them. The run took 2 h 51 min (10,258 s) on 15 cores,
with CI's run c08 beside it for 21 minutes.

::

   PASS  slack        54 of 54 items passed, 756 s
   PASS  rtl          7 of 7 items passed, 1650 s
   PASS  clocks       15 of 15 items passed, 1873 s
   PASS  drc          3 of 3 items passed, 2096 s
   PASS  gatesim      24 of 24 items passed, 2723 s
   PASS  mutants      2 of 2 items passed, 2927 s
   PASS  power        3 of 3 items passed, 3835 s
   PASS  ir           2 of 2 items passed, 3988 s
   SIGNOFF PASS partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

   PASS  slack        63 of 63 items passed, 1106 s
   PASS  power        5 of 5 items passed, 1368 s
   PASS  gatesim      24 of 24 items passed, 1392 s
   PASS  clocks       33 of 33 items passed, 1701 s
   PASS  ir           2 of 2 items passed, 1829 s
   PASS  mutants      2 of 2 items passed, 3633 s
   PASS  drc          3 of 3 items passed, 5766 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS precoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a recording run. The power goals of
both levels were added after this run, at its figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (s04)
     - s05
   * - partition setup at SS, hold at FF
     - +37.7, +6.25 ps
     - +50.2, +8.74 ps
   * - top setup at SS, hold at FF
     - +163.9, +11.6 ps
     - +144.6, +11.2 ps
   * - flat setup at SS, hold at FF
     - +31.3, +7.7 ps
     - +42.5, +8.7 ps
   * - block insertion at SS, TT, FF
     - 439.1, 330.2, 269.4 ps
     - 446.4, 331.5, 266.9 ps
   * - skew across the hierarchy at SS
     - 27.6 ps
     - 55.3 ps
   * - power in the peak window, partition
     - 22.53 mW (cells 14.92, SRAMs 7.61)
     - 19.64 mW (cells 12.03, SRAMs 7.61)
   * - of which flip-flops and clock buffers
     - 9.71 and 3.39 mW
     - 6.44 and 3.73 mW
   * - power in the peak window, top
     - 198.41 mW (own cells 18.14)
     - 171.74 mW (own cells 14.64)
   * - of which the top's flip-flops and clock buffers
     - 11.27 and 4.18 mW
     - 7.85 and 4.33 mW
   * - block IR drop at 1.25 x peak, VDD and VSS
     - 1.55% and 1.33%
     - 1.35% and 1.56%
   * - synthesized cells, partition and top
     - 50,581 and 40,422
     - 46,361 and 34,385
   * - outlines, partition and block
     - 20,416 and 205,469 um2
     - 19,538 and 198,182 um2

Two margins fell below those of release 1.0. The top's setup margin fell
by 19.3 ps. Its worst path is the same in both runs, the DFT column's
adder chain from stage 2 to stage 3 (``u_dft_column.u_dft8.s2_odd_im`` to
``s3_odd_re``), whose logic did not change. The clock tree now reaches the
launching flip-flop 56 ps after the capturing one at SS (458 against
402 ps in the flow's timing of that path), because each clock gate adds a
stage and the tree builder spread the spine's flip-flops over 35.5 ps
instead of 24.8 ps. The top's hold margin fell by 0.4 ps, to 11.2 ps, on a
new worst path between two deal stages (``u_deal_stage_0.out_row[0]`` to
``u_deal_stage_1.out_row[0]``), whose flip-flops hang on different clock
gates with the capture side 31 ps later. Both are met with room, and the
partition's and the flat margins rose.

The block's IR drop moved from VDD to VSS. The new outline holds 66 bumps
against 72, and the top's VSS drop at peak rose from 5.63 to 6.87 mV. The
block's worst rail is 1.56% at 1.25 times peak, against 3%.

Own checks: the layout figures met their targets (partition 53.9% at the
floorplan, 63.1% routed, channels 9.774 um, SLVT 7.1% of the partition's
cells, 0.6% of the top's and 6.5% of all levels'), the scan flush passed
through 2 and 17 chains (5,523 flip-flops in each partition chain, 6,340
to 6,341 in the top's ``clk`` chains), the four-state check with the reset
checks passed on RTL and netlists at both levels, flat timing passed in
every mode and corner, and the block's memory BIST and TAP runs passed on
the final netlists (10 of 10). The clock gate check of run p21 came later
than this commit and was run on this build's netlists by hand, with the
counts of the plan, Clock gates. The sign-off DRC read 40 of the
partition's 196 windows and 408 of the top's 2,040.

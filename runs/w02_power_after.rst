w02: power by unit and by phase on release 1.3's layout
=======================================================

The same reports as run w01 (runs/w01_power_baseline.rst), made on the
layouts of runs p24 and t13: the sign-off tool's power check in the peak
window at each level, split by ``scripts/power/units.py``, and ``make
power-phases`` for the windows of the other phases. The SRAMs are
typical-only models, so every figure is an estimate.

The partition, peak window
--------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.2, mW
     - release 1.3, mW
     - of which flip-flops, clock tree, logic
     - loading on every cycle, before and after
   * - ``u_solver``
     - 3.546
     - 0.756
     - 0.437, 0.073, 0.245
     - 1,810, 64
   * - ``u_mapping``
     - 3.280
     - 2.853
     - 1.785, 0.500, 0.569
     - 1,216, 24
   * - ``u_beam_union``
     - 1.113
     - 0.137
     - 0.098, 0.025, 0.013
     - 657, 29
   * - ``u_normalize``
     - 0.519
     - 0.068
     - 0.023, 0.009, 0.036
     - 322, 13
   * - ``u_deal_ingress``
     - 0.295
     - 0.290
     - 0.180, 0.052, 0.059
     - 4, 4
   * - ``u_gram``
     - 0.219
     - 0.143
     - 0.074, 0.002, 0.067
     - 96, 17
   * - ``u_merge_egress``
     - 0.155
     - 0.145
     - 0.101, 0.031, 0.013
     - 30, 12
   * - ``u_partition_control`` and ``u_memory_bist``
     - 0.092
     - 0.091
     - 0.059, 0.019, 0.012
     - 17, 17
   * - port registers and port logic
     - 1.113
     - 1.025
     - 0.265, 0.079, 0.681
     - 249, 249
   * - clock tree shared by several units
     - 1.651
     - 0.708
     - 
     - 
   * - all cells, with the SRAMs' own gates
     - 12.027
     - 6.243
     - 3.024, 1.524, 1.695
     - 4,401, 429

With the SRAMs (7.63 mW, of which 3.56 mW from the power setting), the
partition draws 13.88 mW in the peak window against 19.64 mW, under the
plan's aim of 17.0 mW; the sign-off tool gives the same total. The idle
units (solver, union, normalization and Gram) fell from 5.40 to 1.10 mW,
most of what is left being their flip-flops' leakage and the control
registers that stay on the free clock. The mapping, which works in this
window, saved 0.43 mW in the cycles between its passes. The shared clock
tree fell by 0.94 mW, since the unit gates now carry most of the leaves.

The top's own cells, peak window
--------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.2, mW
     - release 1.3, mW
     - loading on every cycle, before and after
   * - ``u_dft_row``
     - 1.972
     - 2.279
     - 1,435, 5
   * - ``u_dft_column``
     - 1.721
     - 1.623
     - 1,435, 5
   * - ``u_corner_turn``
     - 1.864
     - 1.746
     - 1, 1
   * - ``u_srs_ingress``
     - 0.947
     - 0.985
     - 464, 464
   * - ``u_merge_stage_0`` to ``3``
     - 2.094
     - 1.217
     - 1,644, 564
   * - ``u_deal_stage_0`` to ``3``
     - 0.889
     - 0.876
     - 219, 219
   * - ``u_merge`` and ``u_deal``
     - 0.638
     - 0.629
     - 218, 218
   * - ``u_status_counters``
     - 0.237
     - 0.245
     - 226, 226
   * - configuration link, APB, BIST, TAP and synchronizers
     - 0.269
     - 0.129
     - 92, 92
   * - port logic
     - 1.024
     - 0.991
     - 
   * - clock tree shared by several units
     - 2.979
     - 1.671
     - 
   * - all
     - 14.636
     - 12.391
     - 5,734, 1,794

The top's own cells fell from 14.64 to 12.39 mW. The DFT streams through
the peak window, so its stages now behind their gate save little, and the
row DFT's figure rose because the gate and the tree below it count as the
unit's own, where release 1.2 counted that tree as shared. The merge stages
saved 0.88 mW: no partition sends weights in the window, so their beat
registers stand still. The configuration link and the APB registers,
which synthesis now gates since the synchronizers lost their bypass, fell
from 0.21 to 0.05 mW. The block draws 8 x 13.88 + 12.39 = 123.4 mW in the
peak window, against 171.7 mW.

Windows of the other phases
---------------------------

The windows are those of run w01 (the schedule is unchanged), and the
block's power in each is the top's own cells as measured there plus the
eight partitions, each phase valued at partition 0's measured power in a
window of its own.

.. list-table::
   :header-rows: 1

   * - window
     - ns
     - top's cells, mW
     - partitions, mW
     - block, mW
     - release 1.2, mW
   * - copy
     - 2,921 to 3,215
     - 4.28
     - 92.51
     - 96.79
     - 144.46
   * - Gram
     - 2,409 to 2,703
     - 11.89
     - 85.85
     - 97.74
     - 144.82
   * - LDL
     - 2,041 to 2,335
     - 12.09
     - 81.82
     - 93.90
     - 142.43
   * - substitution
     - 3,671 to 3,965
     - 4.10
     - 99.09
     - 103.20
     - 149.70
   * - mapping (the peak window)
     - 6,215 to 6,509
     - 12.39
     - 117.59
     - 129.98
     - 175.79

.. list-table::
   :header-rows: 1

   * - partition 0 in
     - idle, loading its first RBG
     - copy
     - Gram
     - LDL
     - substitution
     - normalization
     - mapping
   * - release 1.3, mW
     - 9.53
     - 11.65
     - 9.54
     - 13.73
     - 13.40
     - 10.56
     - 14.94
   * - release 1.2, mW
     - 15.06
     - 17.13
     - 16.48
     - 18.00
     - 17.41
     - 18.65
     - 20.38

The mapping window stays the block's peak, by 27 mW over the substitution
window, so the IR analysis stays in it. The sign-off figure for the peak,
eight times the partition's 13.88 mW and the top's 12.39 mW, is 123.4 mW;
the weighted sum reads 130.0 mW because partition 0's own mapping window
holds no loading of the next RBG, as in run w01. Every phase of a
partition fell by 4.0 to 8.1 mW, the most in normalization and Gram,
where the other units now stand still. The top's cells draw 4.1 to
4.3 mW in the windows without SRS beats, against 9.7 to 9.8 mW in
release 1.2, since the DFT stages stop with the stream.

Not measured here: the partitions' part is a weighted sum, not a power run
of the whole block, and the power setting adds the same 3.56 mW to the
SRAMs in every window.

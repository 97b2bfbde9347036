w01: power by unit and by phase on release 1.2
===============================================

Release 1.2's layouts were built again from a clone of its records commit
(4d7eb62, the layouts of 50b1935) with ``make -j2 partition-final
partition-abstract precoder-eco THREADS=4``. The sign-off tool's power check
was then run alone on each level in the peak window of the sustained run
(6,215 to 6,509 ns), and ``make power-phases`` (scripts/power.mk, with the
top's configuration set to release 1.2's ECO) ran the same check in a window
of each other phase. ``scripts/power/units.py`` splits each run's power of
every instance by unit (the first level of the hierarchy) and kind:
flip-flops, clock tree (every buffer, inverter and gate on the way back from
a clock pin), logic (each cell goes to the unit of the register or macro
whose inputs it feeds) and macros. The flip-flops that load on every cycle
come from ``scripts/clock_gates.py --units`` on the same final netlists.
Both totals equal the sign-off figures of release 1.2, 19.638 mW for a
partition and 14.636 mW for the top's own cells.

The partition, peak window
--------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops, mW
     - clock tree, mW
     - logic, mW
     - total, mW
     - flip-flops
     - loading every cycle
   * - ``u_solver``
     - 2.323
     - 0.948
     - 0.275
     - 3.546
     - 4,852
     - 1,810
   * - ``u_mapping``
     - 2.174
     - 0.489
     - 0.617
     - 3.280
     - 1,924
     - 1,216
   * - ``u_beam_union``
     - 0.799
     - 0.304
     - 0.010
     - 1.113
     - 1,766
     - 657
   * - ``u_normalize``
     - 0.370
     - 0.103
     - 0.046
     - 0.519
     - 564
     - 322
   * - ``u_deal_ingress``
     - 0.184
     - 0.050
     - 0.061
     - 0.295
     - 316
     - 4
   * - ``u_gram``
     - 0.150
     - 0.023
     - 0.046
     - 0.219
     - 712
     - 96
   * - ``u_merge_egress``
     - 0.113
     - 0.030
     - 0.011
     - 0.155
     - 357
     - 30
   * - ``u_partition_control`` and ``u_memory_bist``
     - 0.059
     - 0.020
     - 0.012
     - 0.092
     - 306
     - 17
   * - pin registers and port logic
     - 0.264
     - 0.069
     - 0.779
     - 1.113
     - 249
     - 249
   * - clock tree shared by several units
     - 
     - 1.651
     - 
     - 1.651
     - 
     - 
   * - all cells, the SRAMs' clock gates (0.04 mW) included
     - 6.437
     - 3.731
     - 1.858
     - 12.027
     - 11,046
     - 4,401

The four SRAMs add 4.05 mW from their Liberty and 3.56 mW from the power
setting (the plan, SRAM power), 7.61 mW in all. In this window the
partition maps, so the solver, the union's pass, the normalization and the
Gram unit have no work, yet they draw 5.40 mW, 45% of the cells' power,
nearly all of it in pipeline stages that load on every cycle and in the
clock tree that feeds them. The aim of 17.0 mW asks for 2.64 mW of it.

The top's own cells, peak window
--------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops, mW
     - clock tree, mW
     - logic, mW
     - total, mW
     - flip-flops
     - loading every cycle
   * - ``u_dft_row``
     - 1.575
     - 0.285
     - 0.112
     - 1.972
     - 1,435
     - 1,435
   * - ``u_corner_turn``
     - 1.168
     - 0.366
     - 0.330
     - 1.864
     - 3,327
     - 1
   * - ``u_dft_column``
     - 1.502
     - 0.100
     - 0.119
     - 1.721
     - 1,435
     - 1,435
   * - ``u_srs_ingress``
     - 0.651
     - 0.133
     - 0.162
     - 0.947
     - 778
     - 464
   * - ``u_merge_stage_0`` to ``3``
     - 1.605
     - 0.048
     - 0.440
     - 2.094
     - 1,644
     - 1,644
   * - ``u_deal_stage_0`` to ``3``
     - 0.491
     - 0.170
     - 0.231
     - 0.889
     - 1,052
     - 219
   * - ``u_merge``
     - 0.155
     - 0.164
     - 0.071
     - 0.389
     - 2,573
     - 5
   * - ``u_deal``
     - 0.227
     - 0.006
     - 0.016
     - 0.249
     - 346
     - 213
   * - ``u_status_counters``
     - 0.234
     - 0.000
     - 0.003
     - 0.237
     - 242
     - 226
   * - ``u_config_link``, ``u_apb_regs``, ``u_bist_control``,
       ``u_tap_controller`` and the reset synchronizers
     - 0.244
     - 0.017
     - 0.008
     - 0.269
     - 678
     - 92
   * - port logic
     - 
     - 0.059
     - 0.964
     - 1.024
     - 
     - 
   * - clock tree shared by several units
     - 
     - 2.979
     - 
     - 2.979
     - 
     - 
   * - all
     - 7.854
     - 4.326
     - 2.457
     - 14.636
     - 13,510
     - 5,734

The DFT streams through the peak window, so the row and column DFT stages
load on every cycle with data, and gating them saves only the cycles
between beats (the deal sends one beat in three cycles). The merge stages
load on every cycle with or without a beat, and in the peak window no
partition sends weights.

Windows of the other phases
---------------------------

``scripts/power/windows.py`` reads each partition's phase and each SRS beat
from the sustained run on the RTL (a probe bound into the design,
``scripts/power/phase_probe.sv``), and takes for each phase the window of
the peak window's length, before the peak, in which the partitions spend
the most time in that phase. The block's power in a window is the top's
own cells as measured there, plus the eight partitions, each phase weighted
by the time that the partitions spend in it and valued at partition 0's
measured power in a window of its own within that phase. The power setting
adds the same 3.56 mW to the SRAMs in every window, as it does in the peak.

.. list-table::
   :header-rows: 1

   * - window
     - ns
     - partitions in the phase, on average
     - SRS beats
     - top's cells, mW
     - partitions, mW
     - block, mW
   * - copy
     - 2,921 to 3,215
     - 0.86
     - 0
     - 9.79
     - 134.67
     - 144.46
   * - Gram
     - 2,409 to 2,703
     - 2.46
     - 59
     - 14.12
     - 130.70
     - 144.82
   * - LDL
     - 2,041 to 2,335
     - 0.95
     - 59
     - 14.30
     - 128.14
     - 142.43
   * - substitution
     - 3,671 to 3,965
     - 4.10
     - 0
     - 9.68
     - 140.02
     - 149.70
   * - mapping (the peak window)
     - 6,215 to 6,509
     - 7.65
     - 58
     - 14.64
     - 161.16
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
   * - power, mW
     - 15.06
     - 17.13
     - 16.48
     - 18.00
     - 17.41
     - 18.65
     - 20.38

The mapping window is the peak of release 1.2 by 26 mW. The sign-off
figure for it, eight times the partition's 19.64 mW and the top's
14.64 mW, is 171.74 mW; the weighted sum here reads 175.79 mW because
partition 0's own mapping window (3,820 to 4,113 ns) holds no loading of
the next RBG and its mapping draws 20.38 mW. Normalization draws the most
after mapping, but lasts 139 cycles, and no window holds more than one
partition in it.

Not run or not measured here: the windows of the top hold a partition's
phase mixture as the RTL's sustained run gives it, and the partitions'
part is a weighted sum, not a power run of the whole block; the SRAMs are
typical-only models, so every figure here is an estimate.

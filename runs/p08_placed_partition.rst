p08: placed partition
=====================

The run of record, on the RTL with the leaner deal ingress: 49,534 cells and
10,390 registers after synthesis, 55,032 instances placed (taps, scan enable
tree and repair buffers included), with the floorplan of p07.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 140.72 x 140.94 um
   * - core
     - 138.56 x 138.78 um
   * - utilization, floorplan and placed
     - 53.9%, 59.0%
   * - design area, placed
     - 11,347 um2
   * - SLVT share, synthesis
     - 8.9%
   * - scan chains
     - 5,195 and 5,195 flops
   * - global placement overflow
     - 0.0985

Cells by unit, from a build that kept the units as modules (50,138 cells in
all, 1.2% over the flat netlist):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``u_solver``
     - 20,390
     - 4,262
   * - ``u_mapping``
     - 8,950
     - 1,926
   * - ``u_beam_union``
     - 7,986
     - 1,697
   * - ``u_normalize``
     - 4,306
     - 564
   * - ``u_gram``
     - 3,752
     - 712
   * - ``u_merge_egress``
     - 1,152
     - 357
   * - ``u_deal_ingress``
     - 1,076
     - 316
   * - ``u_partition_control``
     - 880
     - 210
   * - ``u_memory_bist``
     - 597
     - 96
   * - top of the partition
     - 1,049
     - 250

Placed timing at SS with an ideal clock, scan flops, clock gates, derates and
uncertainty in:

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - violations
     - hold (ps)
   * - func
     - -68.3
     - -1,393
     - 67
     - -12.3
   * - bist
     - -68.3
     - -1,393
     - 67
     - -12.3
   * - shift
     - 0
     - 0
     - 0
     - -12.3

WNS is worse than -60 ps. The failing paths, by register group:

.. list-table::
   :header-rows: 1

   * - worst (ps)
     - endpoints
     - depth
     - start
     - end
   * - -68.3
     - 8
     - 25 to 28
     - ``u_solver.u_substitution.entry``
     - ``u_solver.u_multiply_accumulate.u_multiply.sum_b``
   * - -64.4
     - 12
     - 22 to 29
     - ``u_solver.u_substitution.entry``
     - ``u_solver.u_multiply_accumulate.u_multiply.difference_b``
   * - -46.2
     - 9
     - 29 to 32
     - ``u_solver.u_scale_multiply.held_inverse``
     - ``u_solver.u_scale_multiply.scaled_im``
   * - -41.5
     - 5
     - 28 to 31
     - ``u_solver.u_multiply_accumulate.u_multiply.left_im``
     - ``u_solver.u_multiply_accumulate.u_multiply.re_correction``
   * - -37.2
     - 6
     - 30 to 33
     - ``u_solver.u_substitution.entry``
     - ``u_solver.u_multiply_accumulate.u_multiply.sum_a``
   * - -29.1
     - 15
     - 24 to 26
     - ``u_solver.u_scale_multiply.held_inverse``
     - ``u_solver.u_scale_multiply.scaled_re``
   * - -21.5
     - 5
     - 27 to 28
     - ``u_beam_union.tag``
     - ``u_beam_union.next``
   * - -14.4 to -0.4
     - 7
     - 26 to 32
     - ``u_solver`` and ``u_mapping``
     - ``u_solver`` and ``u_mapping``

Run times on 4 threads: synthesis 29 s (619 MB), floorplan 17 s, scan swap
2 s, global placement 37 s (752 MB), scan stitch 4 s, detailed placement and
repair 17 s, timing 3 s a mode, abstract views 7 to 8 s a corner. The
stitched netlist is equivalent to the RTL in both jobs (under a minute), and
the floorplan check passes on the floorplan and on the placed DEF. Hold,
clock skew and routing are unchecked: the flow ends before the clock tree.

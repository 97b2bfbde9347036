p07: SRAMs flush with the core
==============================

A run on the RTL with the shared solver: 58,981 cells and 12,800
registers after synthesis, 65,276 instances placed (taps, scan enable tree and
repair buffers included). It differs from p05 only in the floorplan: p05 set
each SRAM one halo (3 um) in from the core's west, east and south edges, p07
sets them flush with the edges, since the rows outside them could hold no
cell anyway.

.. list-table::
   :header-rows: 1

   * - run
     - SRAMs
     - func WNS (ps)
     - func TNS (ps)
     - violations
     - placed utilization
   * - p05
     - one halo in from the edges
     - -81.4
     - -2,597
     - 96
     - 59.5%
   * - p07
     - flush with the edges
     - -43.9
     - -796
     - 46
     - 59.3%

Part of the gain is the draw of the placer, which moves a path by some 40 ps
between two runs (p04). The flush placement stays.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 149.74 x 150.12 um
   * - core
     - 147.58 x 147.96 um
   * - utilization, floorplan and placed
     - 53.9%, 59.3%
   * - design area, placed
     - 12,956 um2
   * - SLVT share, synthesis
     - 7.6%
   * - scan chains
     - 6,400 and 6,400 flops
   * - global placement overflow
     - 0.0990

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
     - -43.9
     - -797
     - 46
     - -12.5
   * - bist
     - -43.9
     - -797
     - 46
     - -12.5
   * - shift
     - 0
     - 0
     - 0
     - -12.5

All failing paths lie in ``u_solver``, but for one of ``u_normalize`` at
-1.0 ps:

.. list-table::
   :header-rows: 1

   * - worst (ps)
     - endpoints
     - depth
     - start
     - end
   * - -43.9
     - 19
     - 25 to 29
     - ``u_solver.u_scale_multiply.held_inverse``
     - ``u_solver.u_scale_multiply.scaled_re``
   * - -40.9
     - 4
     - 34 to 40
     - ``u_solver.u_multiply_accumulate.u_multiply.left_im``
     - ``u_solver.u_multiply_accumulate.u_multiply.re_correction``
   * - -24.1
     - 12
     - 33
     - ``u_solver.substituting``
     - ``u_solver.u_multiply_accumulate.acc_re``
   * - -10.8
     - 2
     - 28
     - ``u_solver.u_scale_multiply.scaled_shift``
     - ``u_solver.u_multiply_accumulate.u_multiply.sum_a``

Run times on 4 threads: synthesis 23 s (672 MB), floorplan 6 s, scan swap
2 s, global placement 28 s (838 MB), scan stitch 4 s, detailed placement and
repair 14 s, timing 3 s a mode, abstract views 8 to 11 s a corner. The
stitched netlist is equivalent to the RTL in both jobs (under a minute), and
the floorplan check passes on the floorplan and on the placed DEF. The RTL
changed again during the run, and p08 repeats it on the new text.

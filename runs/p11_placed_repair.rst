p11 and t07: timing repair at the placed stage
==============================================

With a 5% synthesis margin the partition placed at +12.3 ps in one build
(p10b) and at -44.9 ps in the next, whose netlist differed by nine cells.
The failing paths were again the solver's multiplier partial products
(``left_im[15]`` to ``re_high[38]``, 26 cells). The flow had only design
repair before the clock tree, so nothing corrected what placement lost.

The detailed-placement stage now runs setup repair with a 10 ps margin
after legalization and legalizes again. The repair found 92 failing
endpoints, removed 1,438 buffers, inserted 1,236, and changed the
threshold voltage of 46 cells (16 s on 4 threads).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - func WNS (ps)
     - func TNS (ps)
     - worst setup (ps)
     - worst hold (ps)
     - SLVT share
   * - p10, rebuilt
     - partition
     - -44.9
     - -710
     - -44.9
     - +15.4
     - 
   * - p11
     - partition
     - 0
     - 0
     - +17.0
     - +15.4
     - 5.1%
   * - t07
     - top
     - 0
     - 0
     - +176.8
     - +24.9
     - 0.6%

bist reads as func at both levels, and shift has more than 1.6 ns of setup
slack. Utilization is 54.0% at the partition's floorplan and 59.5% after
placement, on a core of 140.40 x 140.40 um (die 142.56 x 142.56 um). The
top's die is 608.69 x 336.96 um, with channels of 9.94 um and a spine of
40.5 um.

The repair turns some buffers on the scan path into inverter pairs, and the
floorplan check first lost the chains there. It now follows a chain
through buffers and inverters, and finds both partition chains whole
(5,519 and 5,518 flops). Timing is with an ideal clock and placement
parasitics: the clock tree, hold repair and routing are not done.

p21: clock gating at both levels, and the partition's outline derived again
===========================================================================

Release 1.0 gated only the SRAMs and the solver's store entries. Synthesis
now puts the library's ICG (``ICGx2_ASAP7_75t_L``) before every set of
register bits that share a load enable. The trials below were synthesis
runs of commit 96ea96b's RTL with the gating setting changed, then one
layout of each level in a working build at 4 threads, with the routed
sign-off groups (slack, electrical, clocks, routing, placement), the flat
timing and the simulation checks run on it.

Synthesis trials
----------------

.. list-table::
   :header-rows: 1

   * - partition, gating setting
     - gates
     - bits gated
     - bits left in small sets
     - area, um2
   * - none (release 1.0)
     - 48 (RTL)
     - 
     - 
     - 10,497.9
   * - the cell alone, cost rule for set sizes
     - 352
     - 4,018
     - 266
     - 10,098.5
   * - at least 4 bits
     - 332
     - 3,958
     - 326
     - 10,102.8
   * - at least 5 bits
     - 326
     - 3,934
     - 350
     - 10,085.8
   * - at least 1 bit
     - 372
     - 4,057
     - 227
     - 10,137.6

The cost rule alone gates sets of 3 to 15 bits and leaves the fewest bits
ungated that it can, so that setting was kept. Even at a floor of one bit,
227 bits keep their multiplexer, since each bit or pair of bits there has
a condition of its own. At the top every setting gave 303 gates for 4,079
bits. 625 top register bits that the RTL holds on some cycles get no gate
under any of them: a trial that named only ``u_apb_regs`` reported that no
enable can be taken, and one without any timing exception gave the same
count, so the exceptions are not the cause. Sorted by kind, 591 of them
are every top register with a synchronous reset and a load enable, whose
reset comes from a ``reset_sync`` (the partition's, whose reset is a port,
are all gated), and 34 are TAP registers with an asynchronous reset. A
trial without the reset inputs declared gave the same 4,079 bits.

Layout
------

The scan swap moved the test enables of 352 partition gates from a tie to
``test_mode``. The top's first layout ran without that step, because the
top has a scan swap script of its own, and its log had no clock gate line.
The step became a procedure that both scripts call, and the top was laid
out again from the scan swap, with 303 enables moved.

The gated partition filled the release 1.0 core of 140.508 x 140.94 um to
51.6%, outside two points of 54%, so the core was derived again from the
netlist at 54%: 137.538 x 137.7 um, filled to 53.9%. The block shrank from
608.796 x 337.5 um to 596.754 x 332.1 um (198,182 um2), with 9.774 um
channels, and ``make bumps`` wrote the bump map for it (66 bumps).

.. list-table::
   :header-rows: 1

   * - figure, the flow's own timing
     - release 1.0 (s04)
     - gated
   * - partition setup at SS, hold at FF
     - +31.2, +7.1 ps
     - +36.3, +8.7 ps
   * - partition insertion at SS, spread
     - 190.1 to 212.2 ps, 22.1 ps
     - 200.1 to 219.6 ps, 19.5 ps
   * - top setup at SS, hold at FF
     - +155.4, +12.0 ps
     - +136.0, +12.2 ps
   * - top flip-flops' insertion at SS, spread
     - 411.5 to 436.4 ps, 24.8 ps
     - 410.9 to 446.4 ps, 35.5 ps
   * - flat setup at SS, hold at FF
     - +31.3, +7.7 ps
     - +42.5, +8.7 ps
   * - block insertion at SS, skew across the hierarchy
     - 439.1 ps, 27.6 ps
     - 446.4 ps, 55.3 ps
   * - the partitions' ``clk`` pins at the top, at SS
     - 233.7 to 240.2 ps
     - 206.7 to 228.7 ps

The top's setup margin fell by 19 ps at the flow's timer, and its tree
spread grew, since each gate adds a stage in front of the flip-flops that
it drives. The tree builder also balanced the eight partition pins less
closely than before (22 ps apart against 6.5 ps), which doubled the skew
across the hierarchy. Both stay inside their limits (590 ps insertion,
100 ps skew), and the flat hold margin rose by 1 ps.

Checks on this build
--------------------

::

   partition  synthesis: EQUIVALENT (exit 0), layout: EQUIVALENT (exit 0), scan_en=0, test_mode=0
   precoder   synthesis: EQUIVALENT (exit 0), layout: EQUIVALENT (exit 0), boxes compared at their pins: 8
   PASS  slack        54 of 54 items passed      (partition, routed groups)
   PASS  clocks       15 of 15 items passed
   figures: die_area_um2=19538 core_area_um2=18939 cell_area_um2=9090.2 wire_length_um=2.8593e+05
            period_ns=1.25 setup_slack_ns=0.050187 hold_slack_ns=0.008743
   PASS  slack        63 of 63 items passed      (top, routed groups; its clocks group was
                                                  stopped to free the cores for run s05)
   scan_flush: PASS, 17 chains
   block bist: all 10 runs passed

The four-state checks passed on the RTL and the netlists of both levels.
The layout figures met their targets. The full sign-off of this layout is
run s05.

The own check ``LEVEL-clock-gates`` reads each final netlist and fails if
fewer than 85% of the flip-flops that have a load enable are behind a gate.
On this build it passed with 4,006 of 4,268 in the partition (93.9%) and
4,079 of 4,704 at the top (86.7%). On the partition netlist of release 1.0
(run s04) it failed, as it should:

::

   clock gates: only 0 of 4268 flip-flops with a load enable are behind a gate

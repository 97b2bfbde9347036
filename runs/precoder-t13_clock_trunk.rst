t13: the top with its unit gates and its own clock trunk
========================================================

Release 1.3's top RTL gates the DFT stages, the corner turn's column stage
and the beat registers of every deal and merge stage, and its reset
synchronizers have no test bypass (the plan, Clock gates). Run t12 laid it
out with release 1.2's flow on the partition of run p23; run t13 used
release 1.3's flow, with the top's own clock stage and ECO stage, on the
partition of run p24. Both were followed by the sign-off tool's slack,
electrical and clocks checks and a power check of the top's own cells.

t12: release 1.2's clock stage
------------------------------

Setup and hold passed (+180.2 ps and +13.4 ps), but the electrical check
failed on slew::

   fail slew/func/SS: 20 pins over; worst u_deal_stage_3.u_unit_gate.u_icg/SE 0.3373 ns (at most 0.32)

The new RTL gates put a test enable pin on ``test_mode`` in each deal and
merge stage, far along the spine, and the flow's last repair did not
reach them. On t13 the electrical check passed, and the ECO stage, which
reads the slew, capacitance and fanout limits after extraction, found
nothing to repair. Why the ``test_mode`` net met its slew in t13 was not
traced: its clock stage and its placement both differ from t12's. The ECO
stage is there to repair such a miss if it comes back.

t13: the trunk
--------------

The clock stage placed the root under the ``clk`` pin in the centre
channel, a split midway between columns 0 and 1 and between 2 and 3, and a
tap at the centre of each column, all on the middle row of the spine::

   clock: tap 0 at x 74.169 um drives 2 partitions and 399 spine sinks
   clock: tap 1 at x 223.641 um drives 2 partitions and 886 spine sinks
   clock: tap 2 at x 373.113 um drives 2 partitions and 523 spine sinks
   clock: tap 3 at x 522.585 um drives 2 partitions and 234 spine sinks

The tree builder left the fixed trunk nets alone and balanced each tap's
sinks. The picture of the clock nets (doc/pictures/precoder_clock.png)
shows the trunk down the centre channel and the spine's tree below the
taps.

.. list-table::
   :header-rows: 1

   * - figure (sign-off tool unless named)
     - release 1.1 and 1.2
     - t12
     - t13
   * - setup at SS
     - +144.6 ps
     - +180.2 ps
     - +160.7 ps
   * - hold at FF
     - +11.2 ps
     - +13.4 ps
     - +13.7 ps
   * - electrical
     - pass
     - 20 slew misses at SS
     - pass
   * - clock latency, skew
     - 
     - 439 ps, 31.9 ps
     - 419 ps, 30.3 ps
   * - partition pins' arrival at SS (flow)
     - 207 to 229 ps
     - 197 to 218 ps
     - 205 to 207 ps
   * - spine flip-flops at SS (flow)
     - 411 to 446 ps
     - 406 to 439 ps
     - 390 to 417 ps
   * - flat: insertion, skew across the hierarchy at SS (own script)
     - 446 ps, 55 ps
     - 
     - 417 ps, 33.8 ps
   * - flat: setup at SS, hold at FF (own script)
     - +42.5 ps, +8.7 ps
     - +40.5 ps, +8.4 ps (with p23's partition)
     - +43.0 ps, +11.0 ps
   * - top's own cells in the peak window
     - 14.64 mW
     - 12.33 mW
     - 12.39 mW
   * - flip-flops loading on every cycle (own script)
     - 5,734
     - 1,794
     - 1,794

Block BIST with the TAP on the final netlists (10 of 10 runs), the scan
flush of 17 chains (6,342 to 6,343 flip-flops a ``clk`` chain), the
four-state check on the RTL and the netlist, the clock gate check and the
layout figures passed on t13. Not run on it: the sign-off tool's
equivalence, gate-level, DRC, LVS, IR and record checks, and the hand-off.

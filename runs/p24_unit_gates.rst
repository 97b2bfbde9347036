p24: the partition with its unit gates, and each block's clock and ECO stages
=============================================================================

Release 1.3's RTL gates the datapath of five partition units with a gate of
their own and two more with a load enable (the plan, Clock gates). Two
layouts of it were made in a working build at 4 threads, each followed by
the sign-off tool's slack, electrical, clocks and power checks of the
partition, and the same of the top.

Run p23 laid the new RTL out with release 1.2's flow. Run p24 used the
flow of release 1.3, in which each block has its own clock stage
(``flow/partition/clock.tcl`` places every unit gate at the centre of the
registers behind it and fixes it before the tree is built) and its own ECO
stage (``8_eco``), and the partition's hold repair margin was raised from
10 to 13 ps.

Why the hold margin
-------------------

With the new flow and the old margin, the partition's worst hold path at
FF read 8.4 ps after extraction, in the flow and in flat timing, against
release 1.1's 8.7 ps::

   Startpoint: u_beam_union.sums[3][26]$_DFFE_PP_
   Endpoint: u_beam_union.sums[2][18]$_DFFE_PP_
              8.40   slack (MET)

The repair aims at 10 ps on the placement's estimate, and extraction took
1.6 ps off this path between the union's registers, which now hang behind
the union's unit gate and a gate of synthesis. A margin of 13 ps gave
11.0 ps in the flow and 10.8 ps at sign-off, and raised the routed
utilization from 63.5% to 64.3%.

The worst setup path
--------------------

Setup at SS reads 49.7 ps, 0.5 ps under release 1.1's 50.2 ps. The path is
the mapping's gain product, 1.13 ns of adders from ``u_mapping.gain_d`` to
``u_mapping.part_high_re``, launched and captured behind the mapping's unit
gate::

   clkbuf_leaf_68__011309_/Y  0.2354 ^   launch leaf
   u_mapping.gain_d[11]/CLK   0.2362 ^
   clkbuf_leaf_64__011309_/Y  1.4540 ^   capture leaf
   clock reconvergence pessimism  0.0214
   0.0497   slack (MET)

Its launch and capture sit on two leaves of the gate's subtree that differ
by 31.6 ps at SS, of which 21.4 ps return as common-path pessimism, so the
path loses 10 ps to the subtree's skew. The tree builder balances behind
the unit gates within the 60 ps bound, and the setup repair stops at its
own 10 ps margin on the estimate. The margin is kept, with this reason.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off tool unless named)
     - release 1.1 and 1.2
     - p23, release 1.2's flow
     - p24
   * - setup at SS
     - +50.2 ps
     - +50.8 ps
     - +49.7 ps
   * - hold at FF
     - +8.74 ps
     - +8.65 ps
     - +10.8 ps
   * - clock latency, skew
     - 209 ps, 19.5 ps
     - 215 ps, 31.0 ps
     - 221 ps, 27.8 ps
   * - power in the peak window
     - 19.64 mW
     - 13.84 mW
     - 13.88 mW
   * - flip-flops behind a gate, behind two (own script)
     - 6,383, none
     - 10,421, 4,896
     - 10,421, 4,896
   * - flip-flops loading on every cycle (own script)
     - 4,401
     - 429
     - 429
   * - utilization at floorplan, routed (own script)
     - 53.9%, 63.1%
     - 54.0%, 63.3%
     - 54.0%, 64.3%
   * - synthesized cells
     - 46,365
     - 46,427
     - 46,427

The utilization at floorplan stays within the plan's check around 54%, so
the outline (139.698 x 139.86 um), the block's outline and the bump map
stay release 1.2's. Both ECO stages found no violation to repair on this
layout and changed nothing (``reports/eco_changes.txt``). In the clock
stage the solver's gate enable missed its setup at the gate's early clock
pin by 99.8 ps once the tree was built, and the repair after the tree
closed it; it is the only unit gate enable that needed repair.

Not run on these layouts: the sign-off tool's equivalence, gate-level,
DRC, LVS, IR and record checks, and block BIST with the TAP. They run in
the next full sign-off.

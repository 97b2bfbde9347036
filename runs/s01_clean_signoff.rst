s01: first clean build after the reset change
=============================================

``make signoff`` ran on a fresh clone of commit 094f775 with an empty build
folder (partition sign-off on 11 jobs, top on 6). The RTL carried the first
version of the reset change of design review case 18: the column reset
registers cleared from the synchronized core reset, and a pin register with
an asynchronous clear in each partition.

Both levels reached GDS in 9 minutes. The partition's full sign-off run
(73 minutes under load) passed every check but one:

::

   FAIL  rtl          7 of 8 items passed, 1649 s
           fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously
   PASS  gatesim      24 of 24 items passed, 2388 s
   PASS  mutants      2 of 2 items passed, 2585 s
   PASS  power        3 of 3 items passed, 4133 s
   PASS  ir           2 of 2 items passed, 4351 s
   SIGNOFF FAIL partition (not signed off): 27 passed; failed: rtl

The top's full run did not start, since it waits for the partition's. The
own checks passed: layout figures at both levels, the scan flush through 2
and 17 chains, the four-state check with the new reset checks on RTL and
netlists, and flat timing in every mode.

A run of the top's gatesim, rtl and equiv checks on the same layout then
showed that the change had not cured the miss. rtl and equiv passed, and
gatesim failed 12 of 24 runs, every one from seed 2 on the synthesized
netlist:

::

   fail synth/test=union: fails from seed2: %Error: beam_union.sv:655: Assertion failed in
   precoder_tb.dut.u_u_partition_2.u_beam_union.unnamedblk15: slot 0 refilled before it was written

Cause
-----

A register with an asynchronous clear is cleared in simulation only by an
edge on its clear. When the synchronizer's second stage starts at 0, the
synchronized reset is low from time 0 and never falls, so the column
registers kept their random start until the first ``clk`` edge. The same
holds for a partition's pin register whose ``rst_n`` starts low. The
partition's registers then sampled a random reset at the first edge. In
silicon a clear acts on its level, but the sign-off tool's gate-level runs
start from random states and judge the first edge. The RTL bench, built with
random start states, showed the same miss from 4 of 30 seeds.

Fix
---

The column registers are now cleared by the port ``rst_n`` itself, which
the bench lowers just after time 0, as the synchronizers are. Their D still
holds the cleared value when the port is released, so the release is as
safe as a synchronizer's. Each partition takes its ``rst_n`` as its
synchronous reset without a pin register, so it is in reset at the first
edge whatever its registers hold. The partition's reset is synchronous
again in its design description.

.. list-table::
   :header-rows: 1

   * - RTL bench from random start states
     - first version (094f775)
     - fix
   * - ``+test=union``
     - 4 of 30 seeds fail at 1 ns
     - 40 of 40 pass
   * - the nine functional and TAP runs
     - not run
     - 72 of 72 pass (8 seeds each)

Figures of the partition (the first version's layout)
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - p18
     - s01
   * - setup slack, SS
     - +43.4 ps
     - +47.4 ps
   * - hold slack, FF
     - +8.1 ps
     - +8.1 ps
   * - power in the peak window
     - 22.8 mW
     - 22.6 mW
   * - flat timing, setup at SS and hold at FF
     - +36.8 and +6.5 ps (t10)
     - +40.4 and +8.6 ps
   * - block insertion at SS, skew across the hierarchy
     - 422.9 and 36.6 ps (t10)
     - 449.7 and 38.7 ps

The CI run of the same day (c04) also found the floorplan check counting
the partition's pin register as a flop without a scan twin. That register
is gone with the fix, and the check now takes a list of flops with a clear
from the level's settings.

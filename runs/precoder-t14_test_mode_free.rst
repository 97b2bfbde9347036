t14: the top's layout stages free test_mode
===========================================

The top's setup held ``test_mode`` under case analysis in every layout
stage and freed only ``scan_en``, with a reason from release 1.1, whose
reset synchronizers passed the resets straight through in test mode. Release
1.3's synchronizers have no test bypass, and ``test_mode`` reaches only the
test enables of the top's 293 clock gates and the eight partitions'
``test_mode`` pins. With the port's net held constant, the timer gave its
loads the slew of a constant and no stage repaired it: run t12 failed the
sign-off tool's slew check on it (``u_deal_stage_3.u_unit_gate.u_icg/SE``,
0.3373 ns against 0.32 ns), and run t13 passed.

Both test controls are now free in every stage at both levels, as the
partition's flow already had them, and the sign-off modes hold them by case
analysis as before.

Runs
----

Both layouts were made from clean builds at 4 threads. The "before" build
is commit 1ae03aa (run t13's RTL and flow); the "after" build is the same
RTL with the flow of commit 5003d2a. The net's tree was walked from the
port through its buffers, with the routed parasitics at every corner and
``test_mode`` left free, so that the timer propagates a real slew.

.. list-table::
   :header-rows: 1

   * - figure
     - before (1ae03aa)
     - after (5003d2a, same RTL)
   * - loads of the ``test_mode`` tree
     - 301 (293 clock gates, 8 partitions)
     - 301
   * - buffers in the tree
     - 30
     - 38
   * - worst slew on it, ``test_mode`` free
     - 286.6 ps (``clockgate$_222/SE``)
     - 118.6 ps (``clockgate$_60/SE``)
   * - worst slew on it, ``test_mode`` held at 0
     - 50.8 ps (``u_partition_7/test_mode``)
     - (not held)
   * - top setup, SS / hold, FF (flow's own timing)
     - +153.4 ps / +10.7 ps
     - +174.9 ps / +10.1 ps

The 30 buffers of the "before" tree came from the fan-out and wire-length
repairs and from repairs that read the constant's slew, so the tree's real
slew was left to placement. Held constant, the timer read 50.8 ps where the
real slew was 286.6 ps. This explains run t13's pass: its trunk moved the gates and their
buffers, and the unrepaired net happened to come out under 320 ps.

The partition's layout was byte-identical in both builds. In the recording
run's layout of the mended RTL (run s09, commit f428834), the tree has 302
loads (one more clock gate) and 24 buffers, and its worst slew is 105.1 ps
(``u_partition_2/test_mode``), where the sign-off tool's electrical check
passed 19 of 19 items.

t10: flat timing across the hierarchy
=====================================

The flat timing run links the routed top and eight copies of the routed
partition, reads the top's SPEF and the partition's SPEF under each
instance, and times each mode at SS, TT and FF in a session of its own
(9 sessions, about a minute and 4.3 GB each on 4 threads).

Its first run on the routed top failed setup at SS by 10.8 ps, on a path
inside partition 3 that has 59 ps of slack in the partition's own timing.
The launch and capture clocks matched to the picosecond, and so did every
net's load and slew; the cells' delays did not:

.. code-block:: text

   partition alone   28.72    0.04 1009.42 ^ _081903_/CI (FAx1_ASAP7_75t_L)
                     57.75   28.99 1038.40 v _081903_/CON
   flat              28.72    0.04 1237.70 ^ u_partition_3/_081903_/CI
                     59.94   41.47 1279.17 v u_partition_3/_081903_/CON
   flat, report_dcalc: Inputs that switch together: delay 11.892, slew 15.074

A session that links netlists without a database times the inputs of a
gate that carry one signal as switching together, which the partition's
own runs and the sign-off timer do not. The flat run now takes the inputs
one by one, through the timer settings that the tool's make include names
(Tools, Timer settings). With that, the flat setup at SS equals
the partition's own to 0.6 ps.

.. list-table::
   :header-rows: 1

   * - figure, every mode
     - limit
     - SS
     - TT
     - FF
   * - setup worst
     - 0
     - +36.8 ps
     - +292.3 ps
     - +343.8 ps
   * - hold worst
     - 0
     - +22.2 ps
     - +13.9 ps
     - +6.5 ps
   * - ``clk`` pin to any flip-flop
     - 590 ps
     - 422.9 ps
     - 319.0 ps
     - 259.9 ps
   * - partition ``clk`` pin to its flip-flops
     - 350 ps
     - 196.8 ps
     - 148.5 ps
     - 121.2 ps
   * - skew within a partition
     - 80 ps
     - 27.0 ps
     - 22.1 ps
     - 19.3 ps
   * - skew across the hierarchy
     - 100 ps
     - 36.6 ps
     - 32.8 ps
     - 30.1 ps

The table is the run on the final layout of t11. On the layout of t09 the
figures were within 10 ps of these, but for hold at FF (+2.7 ps, the input
``scan_in[8]`` into a spine flop's scan input), which the rewired chains of
t11 removed.

Setup in shift mode is above 3.7 ns at every corner. The worst hold at FF
(+6.5 ps) is in the spine and equals the top's own final report; inside the
partitions it equals the partition's own (+8.7 ps). The worst setup across a partition boundary has
over 200 ps of slack. The run leaves out crosstalk and the TAP's
falling-edge flop.

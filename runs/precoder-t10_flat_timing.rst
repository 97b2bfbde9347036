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
(tools/README.rst, Timer settings). With that, the flat setup at SS equals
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
     - +295.5 ps
     - +340.9 ps
   * - hold worst
     - 0
     - +7.8 ps
     - +7.3 ps
     - +2.7 ps
   * - ``clk`` pin to any flip-flop
     - 590 ps
     - 426.2 ps
     - 320.4 ps
     - 260.8 ps
   * - partition ``clk`` pin to its flip-flops
     - 350 ps
     - 198.9 ps
     - 149.3 ps
     - 121.3 ps
   * - skew within a partition
     - 80 ps
     - 27.0 ps
     - 22.1 ps
     - 19.3 ps
   * - skew across the hierarchy
     - 100 ps
     - 38.8 ps
     - 35.2 ps
     - 33.2 ps

Setup in shift mode is above 3.7 ns at every corner. The worst hold at FF
(+2.7 ps) is the input ``scan_in[8]`` into a spine flop's scan input, timed
in func mode too; inside the partitions the worst hold equals the
partition's own (+8.7 ps). The worst setup across a partition boundary has
over 200 ps of slack. The run leaves out crosstalk and the TAP's
falling-edge flop.

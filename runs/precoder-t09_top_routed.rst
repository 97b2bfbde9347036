t09: the top's clock tree, routing and GDS
==========================================

The top was taken through the clock tree, routing and the GDS merge for the
first time, on the partition's views written from its routed and extracted
database (one corner a session).

The first route left 53 spacing markers, all on M6 at x = 299.484 to
299.548 um, one on each M6 strap from y = 5 to 329 um:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:VDD inst:u_partition_2
   	bbox = (299.4840, 5.0730) - (299.5480, 5.3610) on Layer M6

That is the east edge of partitions 2 and 3, where the spine's M6 straps
ended 64 nm from the partitions' own M6 supply pins. The partitions' macro
grid now has a halo of 1.08 um, which keeps the top's straps clear of their
edges; the other channels had met the spacing by their alignment alone.
The global-route estimate read hold at FF 4.9 ps short (TNS -75 ps), so
setup and hold are now repaired on that estimate before detailed routing,
with a hold margin of 20 ps at the top (the final hold came out 9 ps
under the estimate's).

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - t09
   * - router markers
     - 53
     - 0
   * - setup at SS
     - +104 ps (global route)
     - +162.7 ps
   * - hold at FF
     - -4.9 ps (global route)
     - +9.9 ps
   * - spine flops' insertion at SS
     - 434 to 442 ps (placed)
     - 409 to 426 ps
   * - partition pins' insertion at SS
     - 254 to 264 ps (placed)
     - 220 to 232 ps

The top has 551,496 instances with fill (51,769 cells without fill, taps
and decaps). Clock, route and final took 48, 64 and 25 s on 4 threads, the
GDS merge 47 s. The sign-off tool's slack, electrical, routing and
placement checks passed on this layout (run of the routed subset).

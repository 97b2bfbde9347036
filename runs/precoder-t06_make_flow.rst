t06: the top through make
=========================

The top's stages now run from the ``Makefile`` like the partition's, in
place of a scratch runner. ``make precoder`` on an empty build folder built
the partition through detailed placement and its views at SS, TT and FF,
then the top through synthesis, floorplan, scan swap and stitch, placement,
timing by mode, a trial global route and the pictures, in under three
minutes on 4 threads. The partition's stand-in views are gone: the top
always reads ``build/partition/abstract``, and is built again when those
views change.

Two things changed on the way. The bump map had to be made by hand for each
partition size, and the floorplan stopped when it no longer fit the outline,
so the floorplan now makes ``build/precoder/bumps.csv`` itself from the
outline it has just drawn. The congestion estimate uses a plain global route
with ``-allow_congestion -verbose`` instead of a routability check that only
the router offers.

Figures of the run of record (partition of p09):

.. list-table::
   :header-rows: 1

   * - figure
     - t05 (scratch runner)
     - t06
   * - partition
     - 149.74 x 150.12 um
     - 142.24 x 142.56 um
   * - die
     - 636.61 x 353.16 um
     - 607.07 x 336.96 um
   * - cells after synthesis, registers
     - 50,406
     - 40,437, 13,510
   * - instances placed, partitions included
     - 60,646
     - 48,686
   * - cell area of the top
     - 10,175 um2
     - 8,268 um2
   * - spine rows filled
     - 40.3%
     - 34.1%
   * - core filled, partitions included
     - not recorded
     - 86.8%
   * - port buffers, in and out
     - 0
     - 253, 307
   * - global placement overflow
     - 0.0997
     - 0.0991

Placed timing at SS with an ideal clock, through the partition's SS view:

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - func
     - 0
     - 0
     - +71.5
     - +34.8
   * - bist
     - 0
     - 0
     - +71.5
     - +34.8
   * - shift
     - 0
     - 0
     - +3,725.6
     - +34.8

The worst path stays inside ``u_dft_row``, from ``s2_odd_im`` to
``s3_odd_im`` of ``dft8``, 21 cells deep. The trial global route left no
overflow after its extra passes:

.. code-block:: text

   [INFO GRT-9038] Overflow: 30 tracks on 29 gcell edges, 29 edges short of tracks.
   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 2 edges short of tracks.
   [INFO GRT-9011] Tightest area (192.7, 152.8) (194.9, 155.0) um: 116% of what detailed
   routing can fill; 0.2% of the die is above 100%.

Each of the sixteen clk chains holds 817 or 818 spine flops and one
partition chain of 5,518 or 5,519 flops, and the apb_pclk chain holds 271.
Every port net but the three clocks meets only a buffer.

The early check of ``signoff/precoder.toml`` on the stitched DEF ends in
SIGNOFF PARTIAL, with sdc at 31 of 31 items, once the scan, test and shift
entries were added and the partition's views were named by their real
files. It notes that ``apb_presetn``, ``rst_n`` and ``tap_trst_n`` are timed
by their ``set_max_delay`` alone.

Not checked: the clock tree, routing, drop on the grid, and timing inside
the partitions, which the top sees only through their views (p09 misses by
57 ps).

The picture is ``build/precoder/reports/5_detail_place.png`` (1000 px wide),
with the placement density over the spine, and
``5_detail_place_spine.png`` shows the west end of the spine.

t05: top on the partition's placed views
========================================

The top was placed on the views that the partition flow wrote after its
detailed placement, in place of the stand-in of the planned size. The outline
follows the partition, and the bump map was generated again for it.

.. list-table::
   :header-rows: 1

   * - figure
     - stand-in views (t03)
     - placed views (t05)
   * - partition
     - 103.95 x 103.95 um
     - 149.74 x 150.12 um
   * - die
     - 453.44 x 259.47 um
     - 636.61 x 353.16 um
   * - bumps
     - 45
     - 84
   * - instances after placement
     - 58,234
     - 60,646
   * - cell area of the top
     - 9,911 um2
     - 10,175 um2
   * - rows filled
     - 55.3%
     - 40.3%
   * - WNS / TNS, func and bist
     - -175.4 / -19,264 ps
     - -176.6 / -21,676 ps
   * - WNS, shift
     - 0 ps
     - 0 ps
   * - worst hold
     - -8.9 ps
     - 2.0 ps

.. code-block:: text

   [INFO GRT-9041] The design will route. The tightest area, (295.3, 174.4) (297.5, 176.7) um,
   asks for 118% of what detailed routing fills with ease; 1% of the die asks for over 100%,
   and what passes 115% adds up to 102 tracks.

Each of the sixteen clk chains holds 979 or 980 spine flops and one
partition chain of 6,400 flops, and the apb_pclk chain holds 271 flops.

Not checked: the clock tree, routing, drop on the grid, and the sign-off
checks beyond the early ones. The partition's views come from a partition
that is itself still changing.

h01: reading the hand-off views back
====================================

The hand-off checks read the views as the chip's integrator would. They
were written against the views of the t11 layout and seen to fail once on
a bad copy of each view. ``make handoff`` on the build of run s03 then
built every view and passed all four checks (runs/s03_clean_signoff.rst).

.. list-table::
   :header-rows: 1

   * - check
     - on the t11 views
     - bad copy, and what the check printed
   * - block LEF
     - 606 signal pins on their edges and layers, VDD and VSS on M9 only,
       all 432 feed points of the 72 bumps on a rail of their net
     - ``srs_valid`` moved north on M5, ``weight_valid`` on M5, VDD on M8:
       220 misses, such as ``pin srs_valid is on M5, the west edge takes M4``
   * - partition LEF
     - 557 pins on the north edge on M5, supply pins on M6
     - (the same script)
   * - block timing model
     - 18 interface checks met; worst setup margin 266 ps (``weight_ready``),
       worst output margin 250 ps (``weight_valid``), worst hold 28 ps
     - ``weight_valid``'s clock-to-output 600 ps slower: margin -349.6 ps
   * - block GDS
     - 246 cells under ``precoder``, each defined once; the 215 cells shared
       with the partition's stream have equal geometry
     - a box added to ``VIA_VIA45`` in the partition's stream, and a second
       definition of ``VIA_VIA56``: both reported

Findings that stay open or are documented:

- The kit gives ``fakeram_256x64`` as an abstract only, so the block GDS
  places 32 empty cells. The GDS check lists the SRAM as a cell without a
  layout, and the integration notes say that the chip's SRAM layout must
  fill it.
- The port budgets count from the mean clock arrival at the block's
  registers, as the constraints do, so the timing model's margins are
  judged from there. Measured from the ``clk`` pin, ``srs_ready`` and
  ``weight_valid`` would miss by 66 and 134 ps, and input hold would be
  negative.
- The router's via cells have the same names in both levels' streams, and
  the GDS merge takes the partition's copy. They are equal today, which the
  GDS check holds.
- The combinational arcs from the resets to outputs are not judged against
  a budget, since the resets are bounded by maximum delays.

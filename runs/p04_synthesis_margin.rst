p04: synthesis margin
=====================

Synthesis can build paths between registers a share longer than the clock
asks (``SYNTH_MARGIN``), which is said to meet more clocks after layout. Both
runs used one frozen copy of the RTL, with everything else equal.

.. list-table::
   :header-rows: 1

   * - run
     - margin
     - cells
     - func WNS (ps)
     - func TNS (ps)
     - violations
   * - p04a
     - none
     - 58,839
     - -35.4
     - -337
     - 32
   * - p04b
     - 8%
     - 59,371
     - -112.2
     - -4,041
     - 129

The margin cost 0.9% of cells and lost 77 ps, because synthesis rebuilt the
scale multiplier and the reciprocal square root in other forms that placed
worse. The margin stays off. The spread between two builds of nearly the
same text is some 40 ps, so a single run does not rank settings.

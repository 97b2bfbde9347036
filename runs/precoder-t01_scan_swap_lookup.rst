t01: clock lookup in the top's scan swap
========================================

The first top run took a development copy of the top (the real ports,
partitions and clock domains, with spine logic of roughly the planned size)
and the partition's stand-in views of 103.95 x 103.95 um through all five
placement stages. It reached detailed placement, but the scan swap alone
took 28 minutes.

.. code-block:: text

   scan: 10380 flops swapped
   1677.24 s elapsed, 473680 kB peak

Cause
-----

The top's swap chooses flops by clock, since only ``clk`` and ``apb_pclk``
flops go into chains. It asked the timer for the clock of each flop in the
same loop that replaced the flops, and every replacement sends the timer back
to its start, so each of the 10,380 lookups timed the whole design again.

Fix
---

The clocks of all flops are looked up first, and the swap runs after that.

.. list-table::
   :header-rows: 1

   * - run
     - flops swapped
     - scan swap
   * - t01, first try
     - 10,380
     - 1,677 s
   * - t01, lookups first
     - 10,380
     - 3.3 s

The timing of this run is not recorded, because its spine logic was a
stand-in for the RTL.

p06: floorplan check on a turned SRAM
=====================================

The floorplan check was run on a copy of the placed DEF of p05 in which
``u_ram_channel_0.u_macro`` was turned from FN to N, so that its pins face the
west edge instead of the logic.

.. code-block:: text

   core 147.58 x 147.96 um, die 149.74 x 150.12 um, utilization 59.5%
   scan chains [6400, 6400], 12800 scan flops
   MISS: macro u_ram_channel_0.u_macro (N) has its pins facing west, not east towards the logic
   check_floorplan: 1 misses

It exited with 1, and with 0 on the unchanged DEF. The check reads the DEF
and the partition's settings, and does not open the database.

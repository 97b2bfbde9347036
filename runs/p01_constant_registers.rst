p01: registers loaded with a constant
====================================

The first partition run on the complete RTL (86,269 cells, 15,966 registers)
stopped in the floorplan stage on the unconstrained-endpoint check.

.. code-block:: text

   FLOW FAILED: 82 unconstrained endpoints, such as {u_beam_union.ram_addr[7]$_DFF_P_/D}
   {u_beam_union.ram_wdata[24]$_DFF_P_/D} {u_beam_union.ram_wdata[25]$_DFF_P_/D} ...

Cause
-----

Synthesis keeps every register of the RTL, constant ones included, so that
the scan swap and the equivalence check find them by name. The upper bits of
``u_beam_union.ram_wdata`` and ``ram_addr[7]`` are loaded with 0, and their
data pins hang on a tie cell, so no path reaches them. The timer has no
arrival there, which the check read as an open endpoint.

Fix
---

The check now follows a data pin back through buffers and inverters, and
passes it when the driver is a tie cell. Every other pin without a slack
still stops the flow. The constant registers themselves are a question for
the RTL: 78 flops of ``beam_union`` store bits that never change.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - open endpoints
   * - p01
     - floorplan (stopped)
     - 82
   * - p02
     - detailed placement
     - 0

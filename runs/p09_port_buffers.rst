p09: buffers at the partition's ports
=====================================

Sign-off's electrical check wants a buffer or pad between every port that
switches and the logic behind it. The partition's data ports met flops and
gates directly, so global placement now starts with ``buffer_ports`` on the
inputs and outputs, and the scan stitch puts a buffer behind each
``scan_in`` as it already did before each ``scan_out``. The clock and the
ports that are tied off or held by case analysis stay bare.

.. code-block:: text

   [INFO RSZ-0027] Inserted 252 BUFx4_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 300 BUFx4_ASAP7_75t_L output buffers.
   scan: chain 0 has 5519 flops, from deal_data_q\[142\]$_DFF_P_ to ...

A look at the placed DEF finds every one of the 557 port nets but ``clk``
meeting only a buffer. The same run made the partition's views for the top
(``precoder-t06``).

.. list-table::
   :header-rows: 1

   * - figure
     - p08
     - p09
   * - cells after synthesis
     - 49,534
     - 50,467
   * - registers
     - 10,390
     - 11,037
   * - instances placed
     - 55,032
     - 56,995
   * - die
     - 140.72 x 140.94 um
     - 142.24 x 142.56 um
   * - utilization, floorplan and placed
     - 53.9%, 59.0%
     - 53.9%, 59.5%
   * - design area, placed
     - 11,347 um2
     - 11,705 um2
   * - func WNS / TNS
     - -68.3 / -1,393 ps
     - -57.1 / -929 ps
   * - setup violations
     - 67
     - 46
   * - worst hold, ideal clock
     - -12.3 ps
     - +15.3 ps
   * - global placement overflow
     - 0.0985
     - 0.0997

The RTL changed between the two runs, so the table does not isolate the
buffers. No port path is among the 46 failing endpoints, which lie in
``u_solver`` (31, from ``u_multiply_accumulate.u_multiply.left_re`` to
``im_low`` at -57.1 ps), ``u_beam_union`` (13) and ``u_gram`` (2). Hold at
the ideal clock went from -12.3 to +15.3 ps; which paths gained was not
traced.

The early check of ``signoff/partition.toml`` on the stitched DEF now ends
in SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
(29 of 29 items) passing, in 530 s at 4 cores on a loaded machine. The
port entries give 750 ps outside in func and bist, and in shift 8 ns to the
scan ports and 6 ns to the rest, as the shift constraints do.

Run times on 4 threads: synthesis 9 s, floorplan 3 s, scan swap 1 s, global
placement 13 s, scan stitch 3 s, detailed placement and repair 10 s, timing
2 s a mode, views 6 s a corner. Routing, the clock tree and hold after it are
unchecked.

t02: test mode held in the flow
===============================

The first run on the real top RTL (50,500 cells after synthesis, 16,099 of
them registers) reached detailed placement with a flow WNS of -3,223 ps,
while each mode's own constraints showed -209 ps.

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: apb_pready (output port clocked by apb_pclk)
   Path Group: path delay
         1250.00 1250.00   max_delay
      -4000.00 -2750.00   output external delay
                -3223.09   slack (VIOLATED)

Cause
-----

The flow times the function mode with the test controls free, so that the
shift paths get hold repair. With ``test_mode`` free, the reset synchronizers'
bypass joins ``test_mode`` (budgeted on ``clk``) to ``apb_pready`` and to the
TAP, and these paths cross clocks. The crossing bound of 1,250 ps less the
4,000 ps budget outside ``apb_pready`` can never be met. No mode has these
paths, since every mode holds ``test_mode`` by case analysis.

Fix
---

The top leaves only ``scan_en`` free in the flow. ``test_mode`` stays at the
value of each mode's constraints. The partition's stand-in views then had to
drop their setup check on ``test_mode``, which the partition holds by case
analysis too.

.. list-table::
   :header-rows: 1

   * - run
     - free in the flow
     - flow WNS at detailed placement
   * - t02
     - ``test_mode``, ``scan_en``
     - -3,223 ps
   * - t03
     - ``scan_en``
     - 0 ps

With only ``scan_en`` free the flow's own report reads no negative slack,
while the function mode's constraints read -175 ps on the same placement.
The difference lies in the carry chains of ``dft8``: with ``scan_en`` free,
the full adders' arcs are timed some 10 ps faster each. Its cause is not
found, and repair in the flow does not see these paths.

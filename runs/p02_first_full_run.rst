p02: first full run
===================

The partition went from synthesis to detailed placement on the complete RTL
of that hour: about 86,000 cells and 16,065 registers, against the 26,000
instances that the limits assume. The core came out at 168.3 by 168.5 um for 54%
utilization at the floorplan, and 59.9% after the scan swap and repair.

Placed timing at SS, ideal clock, scan flops, clock gates, derates and
uncertainty in:

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - setup violations
     - hold (ps)
   * - func
     - -99.6
     - -9,581
     - 262
     - -11.2
   * - bist
     - -99.6
     - -9,581
     - 262
     - -11.2
   * - shift
     - 0
     - 0
     - 0
     - -11.2

All 262 failing endpoints lay inside one unit, with 20 to 40 cells on the
path: ``u_ldl`` (114) and ``u_substitution`` (85), from the operand registers
through ``u_multiply`` (``complex_multiply``) to its product registers, then
``u_deal_ingress`` (29), ``u_normalize`` (17), ``u_mapping`` (9) and
``u_gram`` (8).

.. code-block:: text

   -99.6  29  u_substitution.operand_a_im[10] -> u_substitution.u_multiply.im_re[45]
   -98.1  27  u_ldl.operand_v_im[22] -> u_ldl.u_multiply.re_im[37]
   -87.7  29  u_ldl.scale_inverse[2] -> u_ldl.scaled_im[42]
   -69.3  ..  u_normalize.u_reciprocal_sqrt.square_3 -> u_normalize.u_reciprocal_sqrt.factor_4

The paths went to the RTL owners, who had already begun to pipeline the
multipliers and to share one solver between LDL and substitution (p05).
Hold is read with an ideal clock and waits for the clock tree.

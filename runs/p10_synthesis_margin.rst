p10: synthesis margin on the pipelined solver
=============================================

After the solver's multipliers were split into halves (run p09), the
partition still placed with func WNS -57.1 ps. Every failing path ran
inside ``u_solver``, 26 to 29 cells deep, from a multiplier operand
register to a partial-product register (``left_re[4]`` to
``im_low[46]``). The synthesis estimate had met these paths with 9 ps to
spare, so synthesis had built slow adders where it saw slack, and
placement then added the wire and buffer delay that the estimate leaves
out.

Three syntheses of the same RTL (commit b18b700) were placed with the same
flow, differing only in the margin by which synthesis aims inside the
period.

.. list-table::
   :header-rows: 1

   * - run
     - margin
     - cells
     - func WNS (ps)
     - func TNS (ps)
     - worst path
   * - p10a
     - none
     - 50,467
     - -57.1
     - -929
     - multiplier partial product, 29 cells
   * - p10b
     - 5%
     - 50,912
     - 0 (worst +12.3)
     - 0
     - accumulator to the substitution's peak register, 27 cells
   * - p10c
     - 10%
     - 51,059
     - -14.4
     - -31
     - (not read further)

The 5% margin costs 0.9% of cells and removes every failing path; bist
reads the same, shift has +1,692 ps, and hold at SS is +15.5 ps with an
ideal clock. The partition's synthesis now uses it.

Note that run p04 found the opposite for an 8% margin on the earlier,
unpipelined solver, and that one placement is a single sample: nearly
equal netlists have placed up to 50 ps apart (p04, p05, p07). The margin is
kept because the paths it shortened are the ones that failed, not because
of one WNS figure.

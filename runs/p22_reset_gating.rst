p22: why synthesis leaves 591 top registers with a synchronous reset ungated
===========================================================================

Run p21 found that synthesis puts no clock gate before any top register that
has both a synchronous reset and a load enable (591 flip-flops), while it
gates the partition's registers of that kind, and it did not find why. These
trials find the cause. They are synthesis runs only, of the top of commit
57eb28a with the release 1.1 settings, each with one change to a scratch copy
of the functional constraints. No committed file was changed, and no layout
was made. The counts come from ``scripts/clock_gates.py`` on each synthesized
netlist; register kinds are read from the register names that synthesis
writes (``SDFFE``: synchronous reset and load enable).

A small module first: a reset synchronizer with the same scan bypass as
``reset_sync`` (``rst_out_n = test_mode ? rst_in_n : stage2``), a 16-bit
register reset from it with a load enable, and a 16-bit register reset from
the port itself with the same enable.

.. list-table::
   :header-rows: 1

   * - constraints on the reset port ``rst_n``
     - register behind the synchronizer
     - register reset from the port
   * - none (the port is untimed)
     - no gate
     - no gate
   * - an input delay on ``clk``
     - gated
     - gated
   * - an input delay on ``clk`` and ``test_mode`` held at 0 by case analysis
     - gated
     - gated
   * - the top's exceptions (a maximum delay from the port and a false
       path for hold), ``test_mode`` held at 0
     - no gate
     - no gate
   * - the same exceptions, without the bypass multiplexer
     - gated
     - no gate

Synthesis takes a load enable into a gate only if every source of the
register's synchronous reset is timed to the register's own clock with no
timing exception on the way. Case analysis does not take the bypass out of
that reckoning. The partition meets the rule, since its ``rst_n`` port has a
plain input delay on ``clk`` and no exception; the top's reset
synchronizers do not, since their bypass brings in the reset ports, whose
only constraints are exceptions, and ``test_mode``.

The whole top, with the functional constraints changed as below:

.. list-table::
   :header-rows: 1

   * - change to the top's functional constraints
     - gates
     - bits gated
     - ``SDFFE`` gated
     - ungated with a load enable
   * - none (release 1.1, run s05)
     - 303
     - 4,079
     - 0 of 591
     - 625
   * - ``rst_n`` and ``apb_presetn`` given a plain input delay on their
       clocks in place of their exceptions
     - 331
     - 4,358
     - 279 of 591
     - 346
   * - as above, and the clock-crossing exceptions taken out
     - 331
     - 4,358
     - 279 of 591
     - 346
   * - as above, and the APB inputs timed on ``apb_pclk`` without the
       mean-arrival reference
     - 331
     - 4,358
     - 279 of 591
     - 346
   * - as above, and ``test_mode`` also given an input delay on
       ``apb_pclk``
     - 303
     - 4,079
     - 0 of 591
     - 625
   * - as above, with ``test_mode`` timed on ``apb_pclk`` only
     - 320
     - 4,296
     - 217 of 591
     - 408

With the reset ports timed plainly, the registers on ``clk`` (configuration
link, merge, status counters, BIST control, corner turn) get their gates.
The 312 left are the APB registers on ``apb_pclk``: their reset
synchronizer's bypass reads ``test_mode``, which is timed on ``clk``, so
their reset has a source on another clock. Timing ``test_mode`` on
``apb_pclk`` instead gates them and ungates the ``clk`` registers, and
timing it on both clocks ungates both. No change of constraints alone gates
both domains. The 34 TAP registers have the asynchronous ``tap_trst_n``,
whose only constraints are exceptions, and ``tap_tck`` is not timed to
``clk``.

Outcome
-------

The cause is the constraints on the reset synchronizers' scan bypass, not
the registers. Nothing was changed for release 1.1, whose layout and
sign-off were already made on the netlist as it is. A later release can

- give ``rst_n`` and ``apb_presetn`` a plain input delay in the constraints
  that synthesis reads (279 more bits gated, on ``clk``), after checking
  that sign-off's crossing and reset checks still take the ports as
  asynchronous; and
- for the APB domain, take the bypass out of the synchronous reset path in
  the RTL (for example a bypass that only forces the synchronizer's output
  in test mode from a register on the same clock), which is a change after
  the freeze.

Either needs the top laid out and signed off again.

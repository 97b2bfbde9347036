p13: first full sign-off of the partition
=========================================

The routed partition of run p12 went through the whole sign-off run
(``signoff run signoff/partition.toml``, 6 cores, about 49 minutes,
under 7 GB). 25 checks passed; gatesim and rtl failed, and record could not
run because no figures had been recorded yet.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1548 s
           fail registers: 194 of 11028 registers' next states differ from the RTL:
           u_solver.u_multiply_accumulate.u_multiply.held_a_im[0], ...
   FAIL  gatesim      22 of 24 items passed, 2798 s
           fail synth/test=bist_stuck,ram_stuck=u_partition_5.u_ram_scratch: fails from
           seed1, seed2, seed3, ones: BENCH FAIL at 6907.700 ns: BIST done with fail
           flags 00000000, expected 00400000
   ERROR record       0 of 1 items passed, 0 s

rtl. The registers that differed were the multiplier's operand registers
and the substitution's control, all fed by reads of the solver's L array
(28 entries) and of the 28-bit ready flags in LDL and substitution. A dummy
term's index can reach 28 to 31. That read is unknown in the RTL, and
synthesis and the sign-off tool's reading of the RTL settled it
differently. The equivalence check of CI passed only because it takes an
unknown of the RTL as a free choice. The array and the flags now have 32
entries, the last four reading zero.

gatesim. In a netlist the SRAM's instance path carries escaped names, which
print with a backslash and a space, so the stuck-bit name matched no SRAM
and no fault was injected. The SRAM model now drops those characters before
it matches. The runs with every SRAM stuck passed, since their name
``u_ram_`` matches either way.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, hold slack
     - +41.8 ps (SS), +3.7 ps (FF)
   * - clock latency, skew, port skew
     - 204 ps, 11.9 ps, 5.1 ps (SS)
   * - static IR drop
     - 0.25% (1.74 mV), against the partition's share of 0.6%
   * - power over the whole workload run
     - 18.3 mW (not yet the peak window)
   * - coverage
     - lines 97.9%, branches 95.3%
   * - mutants
     - 93% of all, 80% in control
   * - DRC, LVS
     - pass (the kit's flow deck; LVS traces metal to cell pins)

The power and drop are estimates, since the SRAM has a typical view only
and no power setting was given. The power window is now set to the
workload's peak figures.

p18: the partition signed off
=============================

The partition was rebuilt from synthesis to GDS on the frozen RTL (run
p17) and the whole sign-off run was made with ``--record`` on 6 jobs
(56 minutes). Every check passed.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1959 s
           note: not a full proof: 834 of 33751 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 2946 s
   PASS  power        3 of 3 items passed, 3035 s
   PASS  ir           2 of 2 items passed, 3175 s
   PASS  mutants      2 of 2 items passed, 3334 s
   SIGNOFF PASS partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults, record

The rtl check passes since the substitution's status vectors are packed
(p17), and the stuck-bit BIST runs pass on the synthesized and the final
netlist since the SRAM model matches the flattened instance name. Record
was not applicable in this run because it wrote ``runs/signoff.csv``
itself.

.. list-table::
   :header-rows: 1

   * - figure
     - p15
     - p18
   * - verdict
     - FAIL (rtl, gatesim)
     - PASS
   * - setup at SS, hold at FF
     - +22 ps, +4.7 ps
     - +43.4 ps, +8.1 ps
   * - power in the window (SRAMs)
     - not run
     - 22.76 mW (7.63 mW)
   * - static IR drop at peak power
     - 0.25% (whole workload, no SRAM setting)
     - 0.27% (1.92 mV), against the 0.6% share
   * - coverage, lines and branches
     - 97.9%, 95.3%
     - 97.9%, 95.3%
   * - cells placed (synthesis)
     - 
     - 59,760 (51,128) and 4 SRAMs

The survivors of the mutation check are the six of the plan's table. Not
judged by this run: flat timing, which is the project's own (run t10), and
the partition's Liberty against its layout.

p15: second full sign-off of the partition
==========================================

The partition was rebuilt from synthesis to GDS on the RTL whose solver
reads are all defined (run p14), and the whole sign-off run was repeated
with the power window set to the workload's peak figures (8 cores, about
50 minutes).

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1536 s
           fail registers: 197 of 11042 registers' next states differ from the RTL:
           u_solver.u_multiply_accumulate.u_multiply.held_a_im[0], ... and 192 more
   FAIL  gatesim      22 of 24 items passed, 2385 s
           fail synth/test=bist_stuck,ram_stuck=u_partition_5.u_ram_scratch: ...
           BIST done with fail flags 00000000, expected 00400000

Every other check that had finished passed: lock, placement, size,
structure, grid, design, lvs, equiv, crossings, macros, bench, electrical,
parasitics, corners, slack, coverage, routing, drc, exceptions, constrained,
clocks, sdc and mutants. Power, IR drop and record had not finished when
this was written, and their figures stand as in p13.

rtl. Defining the reads past the L array and the ready flags did not
change the outcome: the same operand registers of the multiplier and the
substitution's control still differ. The equivalence tool proves the
synthesized netlist equal to the RTL register by register (CI, exit 0),
with the RTL's unknowns taken as free, so the cause lies in how the two
readings of the RTL settle some construct in the substitution and the
solver's operand selection. Not found yet; this check stays failed.

gatesim. The sign-off tool's flattened netlist renames the SRAM instance
to ``u_u_ram_scratch.u_macro``, so the stuck-bit name still matched no
SRAM. The SRAM model now finds each dot-separated part of the name in
order, which matches that name too; the sign-off run has not been repeated
since.

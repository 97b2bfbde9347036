p03: equivalence of the stitched netlist
========================================

The first check of the stitched netlist (81,667 cells) against the RTL ran as
one job, guided by the synthesis stages, and ended after 16 minutes without an
answer: the checker found no relation between the registers of the two
designs, named 28 points that differed, and asked for the reset.

Cause
-----

Three things came together. The reference was written from the RTL as it
stood when the check began, while the netlist had been built from the text
of a few minutes before, since the units were still being edited. The
reference holds unknown values where the RTL reads past the end of an array
(``u_solver.lower_read_re``, ``deal_ingress.sv`` line 205, ``ldl.sv`` lines
215 and 430), which cannot be proved equal to any one value. The job named no
reset.

Fix
---

Synthesis now copies the RTL beside the netlist, and the check reads that
copy. The check runs as two jobs: the RTL against the synthesized netlist,
from three cycles of ``rst_n`` low, with an unknown value of the RTL free to
take any value where the reference shows one, then the synthesized netlist
against the layout's, register by register. The second job does not look for
glitches, because the chain gives each flop a reader on SI that the
synthesized netlist lacks. ``tools/README.rst`` lists the settings.

.. list-table::
   :header-rows: 1

   * - run
     - job
     - verdict
     - time
   * - p03
     - RTL against layout, one job
     - no answer
     - 16 min
   * - p04a
     - RTL against synthesis
     - equivalent
     - 1 min
   * - p04a
     - synthesis against layout
     - equivalent
     - 6 s

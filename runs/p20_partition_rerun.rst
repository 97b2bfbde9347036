p20: the partition's full run repeated on the frozen RTL, unfinished
====================================================================

To clear the top's levels check, the partition's full sign-off run was
started again on the frozen RTL and bench, on 14 jobs, about 55 minutes
before landing. By landing every check had passed but power and ir, whose
workload simulation of the netlist takes about half an hour on its own and
was still running:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1012 s
   PASS  drc          3 of 3 items passed, 1087 s
   PASS  gatesim      24 of 24 items passed, 1322 s
   PASS  mutants      2 of 2 items passed, 1436 s

Passed: lock, placement, size, structure, grid, design, coverage, bench,
equiv, crossings, electrical, parasitics, corners, slack, lvs, macros,
exceptions, rtl, constrained, clocks, sdc, routing, drc, gatesim and
mutants. Not finished: power, ir (p18 has their figures on the same layout)
and record. The run ended with the session, so it left no report, and the
top's levels check still has no partition run that postdates commit
1ba420a.

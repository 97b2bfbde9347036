p19: the partition's bench checks on the frozen RTL
===================================================

After the bench's resets were made to fall just after time 0 and the top's
RTL fed the partitions' scan inputs (commit 1ba420a), the partition's
checks that run the bench were repeated on its unchanged layout (4 jobs):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  gatesim      24 of 24 items passed, 2833 s
   PASS  mutants      2 of 2 items passed, 3238 s

The other checks of p18 read only the partition's own RTL, netlists and
layout, which did not change. The sign-off tool's levels check at the top
still asks for a full run of the partition after the change to the top's
RTL; that run was not repeated.

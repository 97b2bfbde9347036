t11: the top's full sign-off run
================================

The top was taken through the full sign-off run three times on 6 jobs,
each time on the partition's passing run p18.

The first run failed structure and crossings. ``apb_pwdata[31:24]`` is read
by no register, since no register has a writable bit above 23, and the
top's configuration listed none of its 1,407 clock-domain crossings. Both
are now listed with their reasons: the handshake toggles and the BIST
status through their synchronizers, the configuration and status words held
across the handshake (qualified), the resets into their synchronizers, the
resets' assertion through the synchronizers' clear, and TRST into the TAP.

The second run failed equiv, rtl, gatesim and electrical:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 784 s
           fail macros: 16 of 2040 macro inputs differ from the synthesised netlist:
           u_partition_7/scan_in[0], u_partition_7/scan_in[1], ... and 11 more
   FAIL  electrical   16 of 19 items passed, 856 s
           fail slew/func/SS: 4 pins over; worst rebuffer3105/A 0.3466 ns (at most 0.32)
   FAIL  gatesim      0 of 24 items passed, 1398 s
           fail synth/test=workload: fails from seed2: %Error: beam_union.sv:655: Assertion
           failed in precoder_tb.dut.u_u_partition_2.u_beam_union.unnamedblk15: slot 0 refilled
           before it was written

The layout's scan stitch had rewired each partition's scan input, which the
RTL tied to 0. The RTL now feeds chain ``k mod 2`` of partition ``k/2``
from ``scan_in[k]``, and the stitch puts the spine's share of the chain
behind the partition (commit 1ba420a, which is the RTL freeze). Slew is now
repaired again on the global route with a 15% margin at the top. The bench
now lets the resets fall just after time 0, so that every asynchronous clear
sees an edge; a partition run of bench, coverage, gatesim and mutants with
that bench passed (24 of 24 gate-level runs).

The third run, on the final layout:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 108 s
   PASS  crossings    11 of 11 items passed, 543 s
   PASS  rtl          6 of 6 items passed, 1028 s
   PASS  equiv        6 of 6 items passed, 1032 s
   PASS  electrical   19 of 19 items passed, 1396 s
   PASS  slack        63 of 63 items passed, 1412 s
   PASS  power        5 of 5 items passed, 1415 s
   PASS  ir           2 of 2 items passed, 1908 s
   FAIL  gatesim      0 of 24 items passed, 2234 s
           fail synth/test=workload: fails from seed2: %Error: beam_union.sv:655: ...

gatesim still fails from seed 2, at 1 ns. The partitions take their reset
from a register of the top's reset pipeline (one a column, to meet the
clock along the spine), which has no reset of its own. From a random start
it can hold 1 at the first clock edge, before it has taken the asserted
reset, and the beam union's internal assertion, which is guarded only by
``rst_n``, then judges random state. The same runs pass from seeds 1 and 3
and from all ones. The miss stands in signoff/pending; the fix changes the
frozen RTL and needs both levels signed off again.

.. list-table::
   :header-rows: 1

   * - figure
     - run of the routed subset (t09 layout)
     - t11, final layout
   * - setup, worst mode, SS
     - +168 ps
     - +149 ps
   * - hold, worst mode, FF
     - +7.7 ps
     - +9.0 ps
   * - static IR drop at peak power, VDD and VSS
     - 
     - 1.01% (7.05 mV) and 0.81% (5.68 mV), against the top's 1.8% share
   * - top's own power in the window
     - 
     - 18.1 mW (the partitions count 22.8 mW each from their run)
   * - cells (layout, without fill and taps)
     - 51,769
     - 57,475

The drc check of the top prepares 415 windows for about 18 minutes and then
runs the deck on them. The third run was stopped in drc, and the checks that
it had not finished (drc, mutants and levels) ran as a run of their own on
14 jobs, on the same layout:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 925 s
   PASS  drc          3 of 3 items passed, 2455 s
           note: the deck ran on 415 of the die's 2074 windows; --seed draws others
           note: 584377 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail precoder_partition: build/signoff/partition/report.json says PASS, but
           changed since: rtl/top/precoder.sv

The partition's passing run (p18) reads the top's RTL through its bench,
and the scan wiring of commit 1ba420a changed that file after it. The
partition's bench, coverage, gatesim and mutants checks passed again on the
current RTL and bench (run p19), but the levels check asks for the
partition's full run, which was not repeated before landing (56 minutes).
The miss stands in signoff/pending. The top's record check did not run,
so runs/signoff.csv holds the partition's figures alone.

Every check of the top has now run on the final layout. Passed: lock, size,
structure, design, placement, crossings, equiv, rtl, coverage, grid,
macros, parasitics, electrical, slack, corners, power, ir, lvs, routing,
constrained, clocks, exceptions, sdc, bench, mutants and drc. Failed, in
signoff/pending: gatesim and levels. Not run: record.

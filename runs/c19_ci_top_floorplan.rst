c19: CI holds the top to its floorplan and scan targets
=======================================================

CI placed the top through scan stitch for its equivalence and early checks,
but its floorplan check read the partition's placed DEF alone, so a change
that moved one of the top's pin groups to another edge or widened a channel
passed CI. ``scripts/check_floorplan.py --level precoder`` now reads the
top's placed DEF, the top's flow settings, the partition's abstract, the
limits' top routing layer and both levels' stitched netlists, and
``make check-floorplan-placed`` (a CI step) judges both levels, each before
the target fails. At the top it holds:

- the SRS pins on the west edge, the weight pins on the east, and the APB,
  TAP, test, clock and reset pins on the north, in the settings and in the
  DEF, with any pin of no group a miss;
- eight partitions in two rows of four, partition p in column p/2 and in the
  south row for even p, the south row R0 and the north row MX with the pin
  edge towards the spine;
- channels of at most 10 um, in the settings and in the DEF;
- signal, clock and pin layers up to M7, and only the supplies above;
- 16 clk chains within 10% and one apb_pclk chain, traced through the
  partition in the stitched netlists, none ending on a synchronizer's first
  stage.

The DEF reader now fails on a missing file, section or line count, or a
malformed line, at both levels, where it used to find nothing.

Runs of the check
-----------------

On the placed top of commit 1ae03aa's RTL with the current flow it passed::

   channels 9.774 to 9.774 um, at most 10.0 um
   pins 208 on the west edge, 272 on the east edge, 126 on the north edge, 0 on the south edge
   signals M2-M7, clocks M4-M7, up to M7; supplies on M1 M2 M3 M4 M5 M6 M7 M8 M9
   scan chains on clk: 16 of 6342 to 6343 flops
   scan chains on apb_pclk: 1 of 271 flops
   check_floorplan: floorplan and scan targets met

It failed, with exit 1, on copies made to be wrong::

   srs pins moved east:   MISS: the DEF put 208 srs pins (srs_data[0] ...) on the east edge, not on the west edge
   partitions 6 and 7 moved 2 um east:
                          MISS: channel u_partition_4 to u_partition_6 is 11.774 um, over 10.0 um
   u_partition_3 at R0:   MISS: u_partition_3 in the north row is R0, not MX
   chain 16 cut:          MISS: scan chain 16 stops after u_apb_regs.shadow_phase[23]$_SDFFE_PP0P_ (net _12906_), after 271 flops, and never reaches scan_out
   DEF without PINS:      check_floorplan: cannot be judged: ...: no PINS section

A copy of the settings with ``srs_*`` among the north pins, and one with
``channel_max 12.0`` and ``signal_layers M2-M8``, failed in the same way. The
rule takes 7.5 s for both levels.

The CI run
----------

``.ci/run`` from a clean clone of commit 2d6cece, with an empty HOME and a
clean environment, passed in 650 s on 15 cores, beside a sign-off run of
the top on the same machine. It ran the floorplan check at both levels
(``floorplan and scan targets met`` twice) and the five port cases (all
pass, 44 s together). Its partition was synthesized with the partition's own
settings (46,427 cells), as ``make -n`` had shown after the settings were
made private.

Not held here: whether the side pins stay within the spine and the north
pins within the middle channel, which layer each edge's pins use beyond "at
most M7" (the hand-off's LEF read-back holds that), and whether every spine
flip-flop is on a chain. The top's chains are traced in the netlist that the
stitch stage writes with the DEF, and the check does not prove that both
come from one run.

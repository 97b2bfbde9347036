Othrys-PRC integration
======================

Othrys-PRC is delivered as one hardened block for the chip's core. It holds
eight copies of one hardened partition and the spine that joins them, runs
on one 0.7 V supply fed from the chip's bump array, and uses every metal
layer up to M9, so nothing of the chip is routed over it. Its outline is
596.754 x 332.1 um, with partitions of 139.698 x 139.86 um.

Deliverables
------------

``make handoff`` gathers every deliverable under ``build/handoff/`` once
``make signoff`` has run, which it needs for the IR figures and the
parasitics, and then reads each view back (``make handoff-checks``). The
layouts, netlists and views come from ``make precoder-final``,
``make partition-final``, ``make precoder-abstract`` and
``make partition-abstract``, and the parasitics and IR figures from the
sign-off runs of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - deliverable
     - content
     - in ``build/handoff/``
   * - block GDS
     - the block's layout with the partitions' layout and the standard
       cells merged in. The kit gives the SRAM (``fakeram_256x64``) as an
       abstract only, so its 32 instances are empty cells that the chip's
       own SRAM layout must fill.
     - ``precoder/precoder.gds``
   * - abstracts
     - LEF of the block, and of the partition for hierarchical checks
     - ``precoder/precoder.lef``, ``partition/precoder_partition.lef``
   * - timing models
     - Liberty of the block and of the partition at SS (0.63 V, 100 C),
       TT and FF, each written from the routed and extracted layout with
       that corner alone and without the ports' driving cells
     - ``precoder/precoder_{SS,TT,FF}.lib``,
       ``partition/precoder_partition_{SS,TT,FF}.lib``
   * - bump-to-rail map
     - each bump with its net and its feed points on the M9 rails
     - ``precoder/bumps.csv`` (committed as ``flow/precoder/bumps.csv``)
   * - IR report
     - the IR-drop report (``doc/ir_report.rst``) with its drop map, and
       the static drop of each rail at peak power, fed at the bumps, from
       the top's sign-off run (voltage and current of every node and
       segment)
     - ``precoder/ir_report.rst``, ``precoder/ir_drop.png``,
       ``precoder/ir/``
   * - netlists
     - the final netlists with scan stitched
     - ``precoder/precoder.v``, ``partition/precoder_partition.v``
   * - SPEF
     - parasitics of each level at SS, TT and FF, as the sign-off runs
       extracted them. The kit has one set of extraction rules, so the
       three files of a level are equal.
     - ``precoder/precoder_{SS,TT,FF}.spef``,
       ``partition/precoder_partition_{SS,TT,FF}.spef``
   * - SDC
     - one for each mode (functional, shift, BIST) and corner, standing
       alone, written from the layout by ``scripts/handoff_sdc.py``
       (Clocks)
     - ``constraints/{func,shift,bist}_{SS,TT,FF}.sdc``

The block's Liberty times the partitions through their own views, so paths
inside a partition are not in it; the flat timing run of the plan's clock
section covers them.

Clocks
------

``clk`` (800 MHz), ``apb_pclk`` (100 MHz) and ``tap_tck`` (25 MHz) are
asynchronous to each other. The chip's tree is balanced against these
figures of the block.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.2 (run s05)
     - release 1.3 (recording run s09)
   * - insertion delay, ``clk`` pin to any flip-flop
     - 590 ps
     - 446 ps at SS, 332 ps at TT, 267 ps at FF
     - 420 ps at SS, 325 ps at TT, 274 ps at FF
   * - skew across the block
     - 100 ps
     - 55 ps at SS, 42 ps at TT, 35 ps at FF
     - 42 ps at SS, 41 ps at TT, 42 ps at FF
   * - spine flip-flops' insertion
     - 
     - 411 to 446 ps at SS
     - 378 to 420 ps at SS
   * - insertion, ``apb_pclk`` and ``tap_tck`` pins to their flip-flops
     - 
     - 156 to 160 ps and 190 to 200 ps at SS
     - 152 to 158 ps and 168 to 178 ps at SS

The figures come from the flat timing of both levels' final netlists and
parasitics in every mode. In release 1.3 the ``clk`` tree of the top is an
H-shaped trunk placed by the block's own clock stage: from the pin on the
north edge down the centre channel to the middle of the spine, split east
and west, and one tap for each partition column, which drives the column's
two partition clock pins and its spine registers. The eight partition pins
are reached within 5 ps of each other at SS. Inside a partition the unit
gates put a second gate level before 4,896 of its 11,051 flip-flops.

The port budgets below count from the mean clock arrival at the block's
registers, not from the ``clk`` pin. The chip's registers on these paths
should therefore be clocked at that arrival, which the timing models give.

The hand-off SDCs give that arrival as numbers, so that they stand alone in
the chip's timer. Each clock has two virtual clocks of the same period in
them, ``clk_launch`` for the input budgets and ``clk_capture`` for the
output budgets (and alike for ``apb_pclk`` and ``tap_tck``). Their source
latency is the clock arrival, early and late, at the register that the
flow's SDC takes as the budgets' reference, the one nearest the mean
arrival. The timer takes the late arrival for a maximum delay and the early
one for a minimum delay at inputs and outputs alike, so the capture clock
carries the two the other way round. The arrival is a latency rather than a
part of each budget because the reset bounds
(``set_max_delay -ignore_clock_latency``) reach outputs such as
``srs_ready`` and ``weight_valid``, where the timer leaves out a latency but
would keep a delay. Each path exception that names a clock names its two
virtual clocks too.

The arrival differs by corner, so there is one file for each mode and
corner (``constraints/func_SS.sdc`` and so on). The block is timed at a
corner with that corner's file, the block's netlist and the SPEF of the same
corner, and the files propagate the block's own clocks. The first lines of
each file name the script, the build, and the netlist and parasitics that
it was written from. ``make handoff`` writes the files again from each
layout, and its read-back times every file in a plain OpenSTA session,
where each port's worst setup and hold slack must be within 1 ps of the
flow's SDC in the sign-off tool's session.

In shift mode, OpenSTA stops ``clk`` at a clock gate whose output arc
keeps the kit's ``when`` condition, although the test enable passes the
clock there. In run s04 this left ``scan_out[3]`` to ``scan_out[6]``
untimed behind the two corner-turn gates. The files are therefore written
and read back with that arc of the kit's clock gates taken without its
condition, as the sign-off timer takes it, and the chip's timer must read
the cells the same way.

Ports
-----

Each input was timed with a ``BUFx4_ASAP7_75t_L`` driving it and each
output with a load of 5 fF. The budget is the delay that the chip may spend
outside the block, as the maximum input or output delay; the minimum is 0 in
every case, so the chip must not change an input before the clock edge at
the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - edge
     - budget outside the block
   * - ``srs_*``
     - ``clk``
     - west, at the spine
     - 500 ps of 1.25 ns
   * - ``weight_*``
     - ``clk``
     - east, at the spine
     - 680 ps of 1.25 ns
   * - ``apb_*``
     - ``apb_pclk``
     - north
     - 4.0 ns of 10 ns
   * - ``tap_tms``, ``tap_tdi``
     - ``tap_tck``, rising edge
     - north
     - 16 ns of 40 ns
   * - ``tap_tdo``
     - ``tap_tck``, falling edge
     - north
     - 16 ns of 40 ns, leaving 4 ns inside
   * - ``clk``, ``rst_n``, ``tap_trst_n``, ``test_mode``, ``scan_en``
     - 
     - north, middle
     - 
   * - ``scan_in``, ``scan_out``
     - ``clk`` (0 to 15), ``apb_pclk`` (16)
     - north, middle
     - 250 ps of 1.25 ns in func and BIST (2.0 ns of 10 ns for chain 16),
       2.0 ns of 10 ns in shift

Pin positions are given by the block abstract. The SRS and weight pins lie
within the spine's 48 um at the middle of the west and east edges, on M4.

Resets
------

Each of the three resets can be asserted alone and at any time.

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
   * - ``rst_n``
     - asynchronous
     - any time; synchronized inside. ``srs_ready`` rises only once the
       configuration has been reloaded (``STATUS.cfg_loaded``).
   * - ``apb_presetn``
     - asynchronous
     - any time; synchronized inside. ``apb_pready`` is low through the
       third ``apb_pclk`` edge after the release.
   * - ``tap_trst_n``
     - asynchronous
     - not synchronized. Release it with ``tap_tck`` low and TMS high; the
       TAP leaves Test-Logic-Reset on the next rising edge.

The configuration registers keep their values through a core reset, and a
configuration transfer in flight completes through an APB reset. A core
reset clears the copies of ``STATUS`` and the counters within 400 ns. A
memory BIST session belongs to the TAP: a core reset stops its March run,
which starts again from its first element once the core is out of reset,
an APB reset leaves it alone, and a TAP reset ends it (the interface
manual, Resets during a BIST session).

Every reset asserts at once in every register on its way, so no domain and
no partition runs while its reset port is low. After ``rst_n`` rises, the
core domain leaves reset on the second ``clk`` edge and the partitions
follow one column a cycle, partitions 6 and 7 last on the sixth edge. The
interface manual's Resets section gives the full order.

Test
----

``test_mode`` and ``scan_en`` are static and must be 0 in functional use.

For scan test, ``test_mode`` is 1 and every clock gate is open. The reset
ports act through their synchronizers as in functional use: an asserted
port clears its domain at once, and its release reaches the flip-flops two
edges of the domain's clock later, so the tester releases a reset two
shift or capture cycles before the pattern that needs it. There are 17 chains: 0 to 15 on ``clk`` and 16 on ``apb_pclk``, all
shifted at 100 MHz with ``scan_en`` at 1. Chain k enters at ``scan_in[k]``
and leaves at ``scan_out[k]``. Each ``clk`` chain holds 6,341 or 6,342
flip-flops, 5,524 of them in one partition's chain, and chain 16 holds 271,
so a full load takes 6,342 shift cycles (63.4 us at 100 MHz). The
``tap_tck`` domain and the registers with an asynchronous clear (the reset
synchronizers and the column reset registers) are not scanned, and ``tap_trst_n`` is held low throughout scan
test. A chain may invert between its ``scan_in`` and
``scan_out``, so the chain order delivered with the netlist gives each
chain's polarity.

Memory BIST runs in functional mode through the TAP. Loading the MBIST
instruction (``1000``) starts March C- on all 32 SRAMs at once at ``clk``
rate, about 2,600 cycles (3.3 us at 800 MHz) once every RBG in flight has
left. Loading the instruction and reading the status back take about 50
``tap_tck`` cycles (2 us at 25 MHz). ``srs_ready`` is low
meanwhile. The BIST status register gives the state and one fail flag for
each SRAM, as the interface manual's TAP and memory BIST section gives.

Power
-----

The block takes its supply from the chip's bump array at 50 um pitch, VDD
and VSS alternating, 66 bumps over the block (33 a rail), which the bump map
places and assigns. Each bump must land on the two M9 rails of its net that
its 16 um pad covers. Static drop must stay within 3% of 0.7 V on each rail
at 1.25 times the peak power. The peak is all eight partitions in mapping
while the DFT streams.

Status
------

Release 1.0 is commit 8695e8e. One ``make -j2 signoff RELEASE=1`` from a
clean checkout of that commit (run s04) gave SIGNOFF PASS at the partition
and at the top against the sign-off tool's release bars, the project's own
checks passed, and ``make handoff`` built every view and read them back.

Release 1.1 is commit 57eb28a. It adds clock gates at both levels, a
smaller outline (the partition 139.698 x 139.86 um, the block 596.754 x
332.1 um, with 66 bumps) and hand-off SDCs that stand alone. Its layout
gave SIGNOFF PASS at both levels in one clean ``make -j2 signoff`` of
commit 73fa13c (run s05), which recorded its figures, and one ``make -j2
signoff THREADS=4 RELEASE=1`` from a clean checkout of the release commit
(run s06) gave SIGNOFF PASS at both levels against the release bars, with
every recorded figure equal and the power goals held. Every own check
passed, and ``make handoff`` built every view and passed all five
read-backs (run h05). The figures of this document are those of runs s05
and s06, which are equal.

After release 1.1 the bench was extended to the interface's limits, and
one of its runs fails on release 1.1's top: a core reset leaves the APB
copies of ``STATUS`` and the counters at their values from before it. The
run stays listed in ``signoff/pending`` for release 1.1. The fix is an ECO
of the top on release 1.1's routed database (runs v01 and e01), which
adds 155 cells in the APB register block and keeps every other cell, the
pins, the outline and the clock tree. Its LEF is the same as release
1.1's. ``make signoff`` and ``make handoff`` now take the top from the ECO. Its
first full sign-off (run s07) gave SIGNOFF PASS at the partition and at
the ECO's top, with every timing, power and IR figure equal to release
1.1's.

Release 1.2 is commit 50b1935, that layout after a release run. One ``make
-j2 signoff THREADS=4 RELEASE=1`` from a clean checkout of it (run s08)
gave SIGNOFF PASS at the partition and at the ECO's top against the release
bars, with every recorded figure equal to run s07's and the power goals
held, and every own check passed. ``make handoff`` built every view from
the ECO and passed all five read-backs (run h07). The views to integrate
are release 1.2's. Its LEF, pins and timing figures are release 1.1's, so
a chip that has placed release 1.1 takes release 1.2 without a change of
floorplan.

Release 1.3 is a new RTL version and layout at both levels, made for
power, with five port faults mended before its first full sign-off. Its
recording run s09 (commit f428834) gave SIGNOFF PASS at the partition (29
checks) and at the top (30 checks), and every own check passed: the block
draws 123.3 mW in the peak window against 171.7 mW, and its drops add to
1.02% VDD and 1.12% VSS at 1.25 times that power. ``make handoff`` built
every view of that layout and passed all five read-backs (run h08). The run
was made in two parts in one build folder, so the release run from a clean
checkout is still to be made, and release 1.2 stays the release to
integrate until then. Release 1.3's outline, pins and bump map are release
1.2's.

The following are not covered by these sign-offs and stay with the chip
team:

- The SRAM has no layout in the kit, so its 32 cells in the block GDS are
  empty, and DRC and LVS take it by its LEF pins. The chip's own SRAM
  layout must fill them.
- The SRAM's Liberty has a typical view only, which sign-off times at SS
  and FF with a 10% derate. The SRAM's timing there, the 2.5 mW of each
  active SRAM, and the power and IR drop that rest on them are estimates.
- The sign-off DRC of the kit's flow deck reads a sample of the die (408
  of the top's 2,040 windows of 10 um, 40 of the partition's 196), and it
  leaves out rules that stock blocks also break.
- The kit's deck has no antenna rules, so no antenna check was made.
- The block BIST and TAP runs on the final netlists simulate without cell
  delays, since timing is signed off by the timer.

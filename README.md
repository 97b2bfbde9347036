# Othrys-PRC

Othrys-PRC is the beamspace zero-forcing precoder of one carrier of a
massive-MIMO distributed unit. It takes SRS channel estimates for an 8x8
antenna panel, turns them into beamspace with a two-dimensional DFT, deals
each resource-block group (RBG) to one of eight identical partitions, and
merges the antenna weights that they return, in RBG order, onto the stream
to the downlink beamformer. A partition selects each user's two strongest
beams, solves zero-forcing over their union by LDL factorization and
substitution, normalizes each user's weights and maps them back to the 64
antennas. The block is built on ASAP7 at 800 MHz as a hardened partition,
placed eight times, and a spine top with 32 SRAMs, scan and memory BIST.

![Routed top: eight partitions facing the spine](doc/pictures/precoder_routed.png)

The picture is the routed top of release 1.2 (run s07; run s08 gave the
same layout byte for byte), with
the partitions shown by their abstract (the routed partition is
doc/pictures/partition_routed.png). The ECO adds 155 cells to the spine's
APB registers and moves no other cell.

**Release 1.2 is commit 50b1935, and it is signed off.** One `make -j2
signoff THREADS=4 RELEASE=1` from a clean checkout of that commit (run s08,
runs/s08_release.rst, 9,087 s) built release 1.1's databases and the ECO of
the top, and gave SIGNOFF PASS at the partition (29 checks) and at the
ECO's top (31 checks) against the release bars, with every recorded figure
equal to runs/signoff.csv and the power goals held. Every own check passed,
and `make handoff` built every view and passed all five read-backs (run
h07). Release 1.2 is release 1.1's layout with an ECO of the top's APB
registers, found by the bench's extension to the interface's limits (see
Release 1.2). Its timing, power and IR figures are release 1.1's.

For release 1.1, one `make -j2 signoff THREADS=4 RELEASE=1` from a clean
checkout of that commit (run s06, runs/s06_release.rst) took both levels
from synthesis to GDS and gave SIGNOFF PASS at the partition (29 checks)
and at the top (30 checks) against the sign-off tool's release bars, with
every recorded figure equal to runs/signoff.csv and the power goals held.
Every own check passed, and `make handoff` then built every view and read
them back (run h05, in the same record). Release 1.1 adds to release 1.0
(commit 8695e8e) clock gates at both levels, the partition's outline
derived again from the gated netlist, power goals in the sign-off
configurations, and hand-off SDCs that stand alone. The figures below are
those of releases 1.1 and 1.2, which are equal, unless a row says
otherwise.

The RTL was frozen at commit 1ba420a and declared frozen again at commit
3151352, after the reset change of design review case 18 (the plan, RTL
freeze). Release 1.1 changes no RTL: its clock gates come from synthesis.
Release 1.2 changes `rtl/` neither: its one RTL change is a patch in eco/
that make applies to a copy.

## Release 1.2

The bench now reaches the interface's limits (run v01,
runs/v01_bench_limits.rst). The union run sends eleven RBGs alone into an
idle block and checks the cycle of each first weight beat and each
`RBG_CYCLES_MAX` exactly against the interface's schedule, then streams
unions of every size from 8 to 16, odd ones beside even ones. The amplitude
run adds a limits case that saturates the DFT output, `L`, `Y` and the beam
weights, clamps pivots at floors 0 to 3 and sends an all-zero RBG at a
loading of 0, each compared with the model bit for bit. The bist_stuck run
asserts each reset alone in a running BIST session, with an access on every
port in the first cycle after it. The SRAM model fails a run on a clock
edge without an enable and on more reads of a word than the phase table
gives. All four mutation survivors that changed only the schedule or an
SRAM's enable are now caught.

One run fails on release 1.1: a core reset leaves the APB copies of
`STATUS` and the counters at their values from before it (design review
case 23). It stays in the bench and in signoff/pending for release 1.1's
top. The fix is an ECO of the top (run e01, runs/e01_top_eco.rst): the
patch `eco/apb_copies.patch`, which make applies to a copy of `rtl/`, and
the stage `flow/precoder/eco.tcl`, which adds 155 cells to release 1.1's
routed top with every other cell in its place and reroutes 152 nets. `make
signoff` now builds release 1.1's databases, then the ECO, and signs off
the partition and the ECO (`signoff/precoder_eco.toml`, with a [frozen]
table on release 1.1's routed top). On the patched RTL all twelve bench
runs pass.

The recording run s07 (runs/s07_eco_signoff.rst), a `make -j2 signoff
THREADS=4` from a clean clone of commit f1618c5, gave SIGNOFF PASS at the
partition (28 checks) and at the ECO's top (30 checks, frozen and levels
among them), with every timing, power and IR figure equal to release
1.1's and the power goal held (171.74 mW). Its figures are recorded in
runs/signoff.csv. Its scan flushes failed on the SRAM model's read count,
which scan shift cannot meet, and make then stopped before the top's
sign-off, which was run by hand in the same build; both are fixed in later
commits, and both scan flushes then passed on s07's netlists. The release
run s08 then ran from a clean checkout with no step by hand, and gave the
same layouts, byte for byte, and the same figures.

## Releases

A clone carries no tags, so each release is named by its commit.

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 8695e8e | s04, `make -j2 signoff RELEASE=1 THREADS=4 SIGNOFF_JOBS=12 PRECODER_SIGNOFF_JOBS=8`, 10,456 s | the first signed-off block |
| 1.1 | 57eb28a | s06, `make -j2 signoff THREADS=4 RELEASE=1`, 8,127 s (recording run s05 on 73fa13c, `make -j2 signoff`, 10,258 s) | synthesis gates every set of three or more register bits with a load enable (400 gates in a partition and 305 at the top, the RTL's own included); partition core 137.538 x 137.7 um, block 596.754 x 332.1 um, bump map for it; power goals; hand-off SDCs for each mode and corner; top equivalence in CI |
| 1.2 | 50b1935 | s08, `make -j2 signoff THREADS=4 RELEASE=1`, 9,087 s (recording run s07 on f1618c5, `make -j2 signoff THREADS=4`, with the top's sign-off by hand) | the bench at the interface's limits (exact schedule of one RBG, limits case, odd unions, each reset alone in a BIST session, SRAM enable and read checks); an ECO of the top that clears the APB copies of `STATUS` and the counters with a core reset (155 cells added, every other cell in place); the interface's schedule, limits and reset sections |

## Targets and results

Figures of release 1.1: run s05, one `make -j2 signoff` from a clean
checkout of commit 73fa13c, which recorded them, and the release run s06
on commit 57eb28a, which gave every recorded figure again. Release 1.2's
ECO of the top (recording run s07, release run s08 on commit 50b1935) gave
every one of them again; the rows on the bench, the reset sessions and the
ECO are release 1.2's. Release 1.0's (run s04) stand beside them.
Slack is the sign-off tool's, with extracted parasitics and 5% OCV, in the
worst mode.

| target | specification | release 1.1 (s05, s06) | release 1.0 (s04) | source |
|---|---|---|---|---|
| carrier (137 RBGs, 16 beams) | at most 90,000 cycles | 78,569 | 78,569 | bench `+test=workload` |
| longest RBG | at most 5,000 cycles | 4,641 | 4,641 | bench `+test=workload` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS at the release, 29 checks (s06, and s08 for release 1.2) | SIGNOFF PASS at the release | sign-off tool |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS at the release, 30 checks (s06); the ECO's top of release 1.2, 31 checks, record included (s08) | SIGNOFF PASS at the release | sign-off tool |
| partition slack | not negative | setup +50.2 ps (SS), hold +8.7 ps (FF) | +37.7 ps, +6.3 ps | sign-off tool |
| top slack (partitions by their views) | not negative | setup +144.6 ps (SS), hold +11.2 ps (FF) | +163.9 ps, +11.6 ps | sign-off tool |
| flat slack across the hierarchy | not negative | setup +42.5 ps (SS), hold +8.7 ps (FF) | +31.3 ps, +7.7 ps | own script |
| insertion, `clk` pin to any flop | at most 590 ps | 446 ps (SS), 332 ps (TT), 267 ps (FF) | 439, 330, 269 ps | own script |
| insertion, partition pin to its flops | at most 350 ps | 209 ps (SS) | 204 ps | own script |
| skew within a partition | at most 80 ps | 19.5 ps (SS) | 22 ps | own script |
| skew across the hierarchy | at most 100 ps | 55 ps (SS) | 28 ps | own script |
| clock gates | clock gating throughout | partition: 400 gates, 6,383 of 11,046 flops behind one; top: 305 gates, 7,151 of 13,510 (ungated groups and their reasons: the plan, Clock gates) | 48 and 2 gates | own script |
| power in the peak window, partition | goal at most 19.7 mW | 19.6 mW (SRAMs 7.6 mW, an estimate) | 22.5 mW | sign-off tool |
| power in the peak window, block | goal at most 171.8 mW | 171.7 mW (top's own cells 14.6 mW) | 198.4 mW (18.1 mW) | sign-off tool |
| static IR drop, partition, at peak power | 0.6% share of 2.4% | 0.27% VSS (1.87 mV), 0.21% VDD | 0.26%, 0.24% | sign-off tool |
| static IR drop, top, fed at the bumps | 1.8% share of 2.4% | 0.98% VSS (6.87 mV), 0.87% VDD (6.09 mV) | 0.80%, 1.00% | sign-off tool |
| static IR drop, block, at 1.25 times peak | at most 3% of 0.7 V per rail | 1.56% VSS (10.9 mV), 1.35% VDD (9.4 mV), the levels' worst drops added | 1.33%, 1.55% | doc/ir_report.rst |
| memory BIST and TAP on the final netlists | pass | 10 of 10 runs (5 runs, 2 random starts), all 32 SRAMs tested | the same | own script |
| partition utilization at floorplan | 54% | 53.9% (63.1% routed) | 53.6% (61.4%) | own script |
| channels between partitions | at most 10 um | 9.774 um | 9.83 um | own script |
| SLVT share | at most 28% of instances | partition 7.1%, top 0.6%, all 6.5% | 6.0%, 1.4%, 5.5% | own script |
| scan chains | flushed, clk chains within 10% | 2 and 17 chains flushed; 6,340 to 6,341 flops | 6,341 to 6,342 | own script |
| no control output unknown after reset, partitions in reset | four-state simulation | passes, RTL and netlist, both levels | the same | own script |
| coverage | at least 90% of lines and branches | 97.9% and 95.3% (partition); 98.4% and 95.0% (top); with the new bench (CI run c13): 98.0% and 95.6%, 98.4% and 95.2% (the ECO's top) | the same | sign-off tool |
| mutants | sign-off's mutation check | 28 of 30 and 16 of 20 (partition); 29 of 30 and 18 of 20 (top); with the new bench (CI run c13): 28 of 30 and 18 of 20, 29 of 30 and 20 of 20 (the ECO's top) | the same | sign-off tool |
| schedule of one RBG | exact, as the interface gives it | 11 of 11 RBGs, first weight beat and `RBG_CYCLES_MAX` (run v01, RTL) | not checked | bench `+test=union` |
| limits of the arithmetic | as the interface gives them | 8 of 8 limits RBGs equal to the model (run v01, RTL) | not reached | bench `+test=amplitude` |
| each reset alone in a BIST session | as the interface gives it | fails on release 1.1 (STATUS and counters through a core reset); passes on release 1.2's RTL and netlists (s07, s08) | not checked | bench `+test=bist_stuck` |
| ECO of the top | every start cell kept (frozen) | SIGNOFF PASS; 155 cells added, 0 removed, resized or moved; 308 nets rerouted (s07, s08) | | sign-off tool |
| partition cells (synthesis) | about 26,000 planned, at most 52,000 | 46,361 | 50,581 | sign-off tool |
| top cells (synthesis) | about 18,000 planned, at most 54,000 | 34,385 (8 of them the partitions) | 40,422 | sign-off tool |
| outlines | at most 20,420 and 205,500 um2 | partition 139.698 x 139.86 um (19,538 um2); block 596.754 x 332.1 um (198,182 um2) | 20,416 and 205,469 um2 | sign-off tool |

## Open items

- Ungated registers (the plan, Clock gates): 4,401 partition and 5,734 top
  flip-flops load on every cycle and have no gate; 262 partition bits have
  an enable of their own, too small for a gate; and synthesis puts no gate
  before 625 top registers whose value the RTL holds, 591 of them every top
  register with both a synchronous reset from a reset synchronizer and a
  load enable. Synthesis trials found the cause in the synchronizers' scan
  bypass, which brings the reset ports (constrained by exceptions only)
  and `test_mode` into each synchronous reset; timing the reset ports
  plainly would gate 279 of them, and the APB domain's need an RTL change
  (runs/p22_reset_gating.rst). Neither is in release 1.1 or 1.2. The idle units of the partition (Gram, LDL, substitution)
  have no gate of their own, which would need a change to the frozen RTL.
- The top's setup margin fell from +163.9 to +144.6 ps and its hold margin
  from +11.6 to +11.2 ps with the gated clock tree; the paths and causes
  are in runs/s05_clean_signoff.rst. Both are met.
- The skew across the hierarchy rose from 28 to 55 ps at SS, inside its
  100 ps limit, since the top's tree balances the partition pins less
  closely with the gates in it.
- The hand-off SDCs are read back against the flow's SDC in a plain timer;
  in shift mode that timer must take the kit's clock gate output arc
  without its `when` condition, as the sign-off timer does (the
  integration notes, Clocks). The timer's slack property of `test_mode`
  reads -709 ps in func mode, where case analysis holds the port at 0 and
  no path from it is timed (runs/h04_handoff_gated.rst).
- The kit gives the SRAM as an abstract only, so the block GDS holds 32
  empty SRAM cells for the chip's own SRAM layout.
- The port budgets count from the mean clock arrival at the block's
  registers, not from the `clk` pin (the integration notes, Clocks).
- The top's clock tree follows the plan's shape (trunk down the centre
  channel, split west and east) but is built by the tree builder, with no
  tap for each column placed by hand.
- Both levels hold about twice the plan's cell estimates; all levels
  together place about 511,000 cells against the 226,000 planned.
- The top's Liberty view times the partitions by their own views; flat
  timing across the hierarchy is the project's own run.
- The sign-off DRC reads a sample of each die (408 of the top's 2,040
  windows), and SRAM timing, power and IR drop rest on a typical-only SRAM
  model and are estimates (the integration notes, Status).
- Release 1.1's top fails the bench's bist_stuck run, and its row stays
  in signoff/pending: a core reset leaves the APB copies of `STATUS` and
  the counters at their old values. Release 1.2's ECO fixes it. Release
  1.1's configuration (`signoff/precoder.toml`) is still built, as the
  ECO's start, and CI runs its bench, where the row shows as open; it is
  no longer signed off.
- The SRAMs read words that nothing takes where the phase table gives
  those reads (the copy, the padding passes and the mapping's slots outside
  the mask), which costs power at fewer than 16 beams; the scratch RAM is
  held to no read limit by the SRAM model (the plan, Weaknesses known).
- Of the substitution's values only `Y` is taken to its limit by a vector
  case; `Z` and `Z'` stay far below theirs.
- Known surviving mutants and other weaknesses: the plan, Verification.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutation
checks at both levels, each level's flow through scan stitch with an
equivalence check of that netlist against the RTL, the early sign-off check
of the constraints at both levels (the top's on partition views written
from the placed partition), and the floorplan check. The function checks
and mutants run on the ECO's configuration, whose RTL is the patched copy,
and release 1.1's top bench runs on its own, where its failing run is
listed in signoff/pending. It passed in 14.3 minutes on 15 cores from a
clean clone of commit fc69e1f (run c12), in 18.0 minutes from commit
f1618c5 while run s07 shared the machine (run c13), and in 14.0 minutes
from commit db20d23 (run c15), and in 15.6 minutes from commit 7351609
(run c16, the release 1.2 records, on a newly set up machine); the commits
after it change documents and records only. The new bench runs
add about 112 us of simulated time to the twelve runs (510 to 622 us);
CI's mutation steps took 758 and 850 s in run c12.

The full sign-off runs outside CI, from a clean checkout:

    make -j2 signoff

It takes both levels of release 1.1 to GDS and then the top's ECO, runs
the full sign-off at the partition (12 jobs) and then of the ECO's top (8
jobs), each recording its figures in runs/signoff.csv, and beside them the project's own checks: layout
figures, clock gates, the scan flush, the four-state and reset check, flat
timing across the hierarchy and memory BIST with the TAP on the final
netlists. The defaults (`THREADS=4`, `PARTITION_SIGNOFF_JOBS=12`,
`PRECODER_SIGNOFF_JOBS=8`) are those of the recorded runs, for 15 cores
and 47 GB. It took 2 h 51 min for release 1.1's layout (10,258 s, run
s05). `make -j2 signoff RELEASE=1` holds both levels to the release bars
instead, which compare the figures with the committed record; it took
2 h 54 min for release 1.0 (run s04, which named the job counts on the
command line), 2 h 15 min for release 1.1 (run s06) and 2 h 31 min for
release 1.2 (run s08, 9,087 s), each as `make -j2 signoff THREADS=4
RELEASE=1`. `make handoff` follows either; it took 1,010 s after run s08.

| target | what it builds |
|---|---|
| `make partition-final`, `make precoder-final` | a level from synthesis to routed GDS, with its pictures |
| `make partition-abstract`, `make precoder-abstract` | a level's LEF and its Liberty at SS, TT and FF |
| `make precoder-eco` | the top's ECO on release 1.1's routed top: patched RTL, its synthesis, the ECO stage, GDS, picture and views |
| `make signoff` | both levels to GDS and the top's ECO, the full sign-off run at the partition and then of the ECO, and the project's own checks on the ECO's layout |
| `make own-checks` | scan flush, four-state check, flat timing, layout figures, clock gates, block BIST |
| `make handoff` | the chip's deliverables under build/handoff/, read back by `make handoff-checks`, after `make signoff` |
| `make ir-report IR_REPORT_RUN=NAME` | doc/ir_report.rst and its drop map from the sign-off runs in build/ |
| `make bumps` | the bump map and the sign-off feed points, for the block's outline |
| `python3 model/make_cases.py` | the bench's vectors in tests/cases/ from the reference model |

Build results land in build/, which is never committed.

## Tools

The project needs the sign-off tool `signoff` (only SIGNOFF PASS is signed
off), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
OpenROAD for pictures, KLayout for the GDS merge and the GDS read-back,
Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in the Tools document in tools/, which also says
which tool runs each step.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the RTL: common wrappers, the partition and the top, as frozen |
| eco/ | RTL patches of the top's ECO, applied by make to a copy of rtl/ |
| sim/ | the SRAM's simulation model |
| tb/ | the self-checking top-level testbench, the benches of the scan flush and the four-state check, and the SRAM monitor of the block BIST runs |
| model/ | the bit-exact reference model and the vector generator |
| tests/cases/ | generated vectors |
| designs/, signoff/ | design descriptions, sign-off configurations, the open items (signoff/pending) |
| constraints/ | SDC by level and mode |
| flow/ | the layout flow: common stages, each level's settings, the bump map |
| scripts/ | own checks, hand-off read-back and generators |
| tools/ | everything that names the tools |
| doc/ | the specification (plan, interface), design review, model, integration notes, IR report |
| runs/ | the run table, the recorded sign-off figures and a record of each run that decided something |

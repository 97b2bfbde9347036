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

The picture is the routed top of release 1.3's layout (recording run s09),
with the partitions shown by their abstract (the routed partition is
doc/pictures/partition_routed.png, and the top's clock tree
doc/pictures/precoder_clock.png). Both come from
`flow/common/final_picture.tcl`.

**Release 1.2 is commit 50b1935, and it is signed off.** One `make -j2
signoff THREADS=4 RELEASE=1` from a clean checkout of that commit (run s08,
runs/s08_release.rst, 9,087 s) gave SIGNOFF PASS at the partition (29
checks) and at its ECO's top (31 checks) against the release bars, every
own check passed, and `make handoff` built and read back every view (run
h07). Its views are the ones to integrate.

**Release 1.3 is on this branch; its recording run passed, and its release
run has not been made.** It is a new RTL version and a new layout at both
levels, made for power (see Release 1.3). The recording run s09 (commit
f428834, runs/s09_recording.rst) gave SIGNOFF PASS at the partition (29
checks) and at the top (30 checks), every own check passed, and `make
handoff` built and read back every view (run h08). That run was made in two
parts in one build folder rather than as one `make signoff` from a clean
checkout, so release 1.3 is not released until the release run
(`make -j2 signoff THREADS=4 RELEASE=1` from a clean checkout) passes. The
figures below come from run s09 unless a row names another run.

## Release 1.3

Release 1.2 drew 19.64 mW in a partition and 171.74 mW in the block in the
peak window, and 4,401 partition and 5,734 top flip-flops loaded on every
cycle. Run w01 (runs/w01_power_baseline.rst) split that power by unit: in
the peak window the partitions map, yet their solver, union,
normalization and Gram units drew 5.40 mW of a partition's 12.03 mW of
cells, and the mapping window was the block's peak by 26 mW over the
windows of every other phase.

Release 1.3 changes, against release 1.2:

- a unit clock gate before the datapath of the partition's union, Gram,
  solver, normalization and mapping units and of the top's DFT stages,
  corner turn column stage and deal and merge stages, and load enables on
  the partition's ingress shift and egress registers, each opened by its
  unit's own work, with assertions that stop a simulation on a stage loaded
  behind a closed gate or a gate open without work, and four faults that
  are seen to fail the bench (the plan, Clock gates);
- reset synchronizers without a test bypass, so that synthesis gates 521
  of the 591 top registers with a synchronous reset and a load enable (the
  plan, Clocks and resets);
- the APB copies' fix of release 1.2 folded into the RTL, so `eco/` is
  empty and make no longer builds release 1.2's ECO;
- a clock stage of each block's own: the top's H-shaped trunk with a tap
  for each partition column, placed by query, and the partition's unit
  gates placed at their registers (the plan, Clock insertion);
- an ECO stage of each block's own (`flow/LEVEL/eco.tcl`, stage `8_eco`),
  which repairs the last timing and electrical violations on the routed
  database in free sites with every other cell locked, and reports every
  change; on this layout it found nothing to repair at either level;
- the partition's hold repair margin raised from 10 to 13 ps (run p24);
- the power goals tightened from 19.7 to 13.9 mW for a partition and from
  171.8 to 123.5 mW for the block;
- five faults at the ports mended (run v03): the SRS ingress starts an
  opening beat on the grant it was taken on and holds its BIST idle timeout
  while a beat is on its way in, the deal holds its grant while the
  partitions' ready settles after a BIST start, a written clear survives an
  APB reset, and neither side of the configuration and status handshake
  loads the other's data in a core reset; a testbench of these five cases
  (`tb/port_cases_tb.sv`) runs in CI and with the own checks;
- the top's layout stages leave `test_mode` free, as the partition's do, so
  its net is buffered and repaired (run t14);
- each level's synthesis settings are private to its netlist, so the
  partition is synthesized alike whichever target reaches it first.

The bench, its vectors and the SRAM model are those of release 1.2,
unchanged. The outlines and the bump map are release 1.2's. No ECO script,
patch or metal change stands apart from the build: `eco/` is empty, and the
ECO stage of each block runs in every build.

## Releases

A clone carries no tags, so each release is named by its commit.

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 8695e8e | s04, `make -j2 signoff RELEASE=1 THREADS=4 SIGNOFF_JOBS=12 PRECODER_SIGNOFF_JOBS=8`, 10,456 s | the first signed-off block |
| 1.1 | 57eb28a | s06, `make -j2 signoff THREADS=4 RELEASE=1`, 8,127 s (recording run s05 on 73fa13c, `make -j2 signoff`, 10,258 s) | synthesis gates every set of three or more register bits with a load enable (400 gates in a partition and 305 at the top, the RTL's own included); partition core 137.538 x 137.7 um, block 596.754 x 332.1 um, bump map for it; power goals; hand-off SDCs for each mode and corner; top equivalence in CI |
| 1.2 | 50b1935 | s08, `make -j2 signoff THREADS=4 RELEASE=1`, 9,087 s (recording run s07 on f1618c5, `make -j2 signoff THREADS=4`, with the top's sign-off by hand) | the bench at the interface's limits (exact schedule of one RBG, limits case, odd unions, each reset alone in a BIST session, SRAM enable and read checks); an ECO of the top that clears the APB copies of `STATUS` and the counters with a core reset (155 cells added, every other cell in place); the interface's schedule, limits and reset sections |

## Targets and results

The release 1.3 column is the recording run s09 (commit f428834, 4
threads): the sign-off tool's full run at both levels with `--record`, the
project's own checks on the same layout, and the port cases. Release 1.2's
figures are release 1.1's (recording run s05, release runs s06 and s08),
with its ECO of the top. Slack is the sign-off tool's, with extracted
parasitics and 5% OCV, in the worst mode.

| target | specification | release 1.3 (s09) | release 1.2 (s05 to s08) | source |
|---|---|---|---|---|
| carrier (137 RBGs, 16 beams) | at most 90,000 cycles | 78,569 | 78,569 | bench `+test=workload` |
| longest RBG | at most 5,000 cycles | 4,641 | 4,641 | bench `+test=workload` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (recording run) | SIGNOFF PASS at the release, 29 checks | sign-off tool |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (recording run) | SIGNOFF PASS at the release, 31 checks | sign-off tool |
| partition slack | not negative | setup +49.7 ps (SS), hold +10.8 ps (FF) | +50.2 ps, +8.7 ps | sign-off tool |
| top slack (partitions by their views) | not negative | setup +159.6 ps (SS), hold +1.9 ps (FF) | +144.6 ps, +11.2 ps | sign-off tool |
| flat slack across the hierarchy | not negative | setup +43.0 ps (SS), hold +2.1 ps (FF) | +42.5 ps, +8.7 ps | own script |
| insertion, `clk` pin to any flop | at most 590 ps | 420 ps (SS), 325 ps (TT), 274 ps (FF) | 446, 332, 267 ps | own script |
| insertion, partition pin to its flops | at most 350 ps | 217 ps (SS) | 209 ps | own script |
| skew within a partition | at most 80 ps | 30.6 ps (SS) | 19.5 ps | own script |
| skew across the hierarchy | at most 100 ps | 42.3 ps (SS) | 55 ps | own script |
| clock gates | clock gating throughout | partition: 407 gates (5 unit gates), 10,421 of 11,051 flops behind a gate, 429 loading on every cycle; top: 294 gates (10 unit gates), 11,616 of 13,516, 1,795 loading on every cycle; at most two gates before a flop | partition 400 gates, 6,383 flops, 4,401 on every cycle; top 305, 7,151, 5,734 | own script |
| power in the peak window, partition | goal at most 13.9 mW (19.7 mW before) | 13.88 mW (SRAMs 7.6 mW, an estimate) | 19.64 mW | sign-off tool |
| power in the peak window, block | goal at most 123.5 mW (171.8 mW before) | 123.3 mW, of which the top's own cells 12.29 mW (an estimate, since it rests on the SRAM model) | 171.74 mW (top's own cells 14.64 mW) | sign-off tool |
| static IR drop | 3% of 0.7 V per rail at 1.25 times peak, shared between the levels | 1.02% VDD, 1.12% VSS (doc/ir_report.rst) | 1.35% VDD, 1.56% VSS | sign-off tool |
| memory BIST and TAP on the final netlists | pass | 10 of 10 runs, all 32 SRAMs tested | the same | own script |
| port cases (MBIST load across an opening beat, a session ended as its engines start, a beat at the BIST idle timeout, a clear before an APB reset, copies in a core reset) | as the interface gives them | 5 of 5 on the RTL (each failed before the mends, run v03) | | own script |
| partition utilization at floorplan | 54% | 54.0% (64.3% routed) | 53.9% (63.1%) | own script |
| channels between partitions | at most 10 um | 9.774 um | 9.774 um | own script |
| SLVT share | at most 28% of instances | partition 6.0%, top 0.9%, all 5.5% | 7.1%, 0.6%, 6.5% | own script |
| scan chains | flushed, clk chains within 10% | 2 and 17 chains flushed; 6,342 to 6,344 flops | 6,340 to 6,341 | own script |
| no control output unknown after reset, partitions in reset | four-state simulation | passes, RTL and netlist, both levels | the same | own script |
| coverage | at least 90% of lines and branches | 98.0% and 95.8% (partition); 98.4% and 95.4% (top) | 98.0% and 95.6%, 98.4% and 95.2% | sign-off tool |
| mutants | sign-off's mutation check | passes: 26 of 30 and 17 of 20 (partition); 29 of 30 and 20 of 20 (top); survivors and reasons in the plan | 28 of 30 and 18 of 20, 29 of 30 and 20 of 20 | sign-off tool |
| faults of the unit gates | each fails the bench | 4 of 4 (a gate closed a cycle early and a gate held open, at each level) | | sign-off tool |
| schedule of one RBG | exact, as the interface gives it | 11 of 11 RBGs (bench), and the first RBG after a BIST session at every end offset tried (port cases) | 11 of 11 | bench `+test=union`, port cases |
| each reset alone in a BIST session | as the interface gives it | passes | passes on release 1.2's RTL and netlists | bench `+test=bist_stuck` |
| partition cells (synthesis) | about 26,000 planned, at most 52,000 | 46,423 | 46,361 | sign-off tool |
| top cells (synthesis) | about 18,000 planned, at most 54,000 | 33,089 | 34,385 | sign-off tool |
| outlines | at most 20,420 and 205,500 um2 | release 1.2's: partition 139.698 x 139.86 um (19,538 um2), block 596.754 x 332.1 um (198,182 um2) | the same | own script |

## Open items

- Release 1.3's release run has not been made. Run s09 signed off both
  levels, but in two parts: the partition on commit 5003d2a, whose
  partition inputs equal f428834's, and the top afterwards in the same
  build folder (runs/s09_recording.rst).
- The top's hold margin is +1.9 ps (flat +2.1 ps), under release 1.1's
  +11.2 ps. The worst endpoints are shift paths into the row DFT's gated
  stages; raising them by the ECO stage took 749 buffers for 8 ps in a
  trial, on branches that toggle in function, with the block 0.2 mW under
  its power goal, so it was not taken (runs/s09_recording.rst). The
  partition's setup margin is 49.7 ps, 0.5 ps under release 1.1's, for the
  reason in runs/p24_unit_gates.rst.
- The port cases run on the RTL outside the sign-off tool's bench, whose
  files are locked, so its coverage and mutation checks do not see them.
  The snapshot case reads the APB register block inside the design, since
  the race it guards cannot be seen at the ports in a zero-delay run.
- Ungated registers (the plan, Clock gates): 429 partition and 1,795 top
  flip-flops still load on every cycle (port registers, the SRS ingress's
  output register and the deal's bus register, which are not in the
  plan's table of unit gates, the status and BIST paths of the deal and
  merge stages, counters, control and the TAP), and 201 and 105 bits have
  an enable of one or two bits. Top registers with a synchronous reset
  and a load enable that stay ungated include the corner turn's
  `fill_rows` (16 bits), for a reason not found.
- The gate checks in the RTL are assertions, which the mutation check
  leaves out of its mutated netlist, so a mutant that only holds a gate
  open survives there while the RTL's own simulation stops on it (the
  plan, Mutants that survive). The union's, ingress's and egress's
  open-gate assertions repeat the terms of their own enable.
- The ECO stage has repaired setup on a damaged copy of the partition and
  hold in a trial on the top, but it found nothing to repair on run s09's
  layout at either level; its slew, capacitance and fanout repairs have
  not met a case, and its list of rerouted nets compares wire length and
  bounding box only.
- The top's trunk relies on the tree builder leaving the fixed trunk nets
  alone and building below the taps.
- A stream written again, even from the same DEF, differs from the one
  that the partition's sign-off judged, and the top's levels and power
  checks then refuse the partition (run s09). `make signoff` writes each
  stream once, ahead of its level's sign-off.
- The hand-off SDCs are read back against the flow's SDC in a plain timer;
  in shift mode that timer must take the kit's clock gate output arc
  without its `when` condition, as the sign-off timer does (the
  integration notes, Clocks).
- The kit gives the SRAM as an abstract only, so the block GDS holds 32
  empty SRAM cells for the chip's own SRAM layout. SRAM timing, power and
  IR drop rest on a typical-only SRAM model and are estimates, and the
  power setting adds the same 3.56 mW to a partition's SRAMs in every
  window (the plan, SRAM power).
- The sign-off DRC reads a sample of each die (408 of the top's 2,040
  windows), and the kit's deck has no antenna rules.
- The port budgets count from the mean clock arrival at the block's
  registers, not from the `clk` pin (the integration notes, Clocks).
- Both levels hold about twice the plan's cell estimates.
- The top's Liberty view times the partitions by their own views; flat
  timing across the hierarchy is the project's own run.
- The SRAMs read words that nothing takes where the phase table gives
  those reads (the copy, the padding passes and the mapping's slots outside
  the mask), which costs power at fewer than 16 beams; the scratch RAM is
  held to no read limit by the SRAM model (the plan, Weaknesses known).
- Of the substitution's values only `Y` is taken to its limit by a vector
  case; `Z` and `Z'` stay far below theirs. The bench's exact schedule is
  checked only for RBGs that enter an idle block.
- Known surviving mutants and other weaknesses: the plan, Verification.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutation
checks at both levels, each level's flow through scan stitch with an
equivalence check of that netlist against the RTL, the early sign-off check
of the constraints at both levels (the top's on partition views written
from the placed partition), the floorplan and scan check of both levels'
placed DEFs and flow settings (`scripts/check_floorplan.py`: at the top the
pin edges, the partitions' rows, orientations and channels, the routing
layers and the 17 chains), and the port cases (`tb/port_cases_tb.sv`, five
interface cases at the SRS, TAP and APB ports on the RTL). It passed in 10.8
minutes on 15 cores from a clean clone of commit 2d6cece (run c19), with the
top's sign-off run sharing the machine, and in 11.0 minutes from commit
d68342d (run c20); the commits after it change documents and records only.

The full sign-off runs outside CI, from a clean checkout:

    make -j2 signoff

It takes both levels to GDS through the clock, route, ECO and final
stages, runs the full sign-off at the partition (12 jobs) and then at the
top (8 jobs), each recording its figures in runs/signoff.csv, and beside
them the project's own checks: layout figures, clock gates, the scan
flush, the four-state and reset check, the port cases, flat timing across
the hierarchy and memory BIST with the TAP on the final netlists. The defaults
(`THREADS=4`, `PARTITION_SIGNOFF_JOBS=12`, `PRECODER_SIGNOFF_JOBS=8`) are
those of the recorded runs, for 15 cores and 47 GB. `make -j2 signoff
RELEASE=1` holds both levels to the release bars instead, which compare
the figures with the committed record; it took 2 h 31 min for release 1.2
(run s08, 9,087 s). Release 1.3's layouts take about 3 minutes a level on
4 threads.

| target | what it builds |
|---|---|
| `make partition-final`, `make precoder-final` | a level from synthesis to routed GDS, with its pictures |
| `make partition-abstract`, `make precoder-abstract` | a level's LEF and its Liberty at SS, TT and FF |
| `make signoff` | both levels to GDS, the full sign-off run at the partition and then at the top, and the project's own checks |
| `make own-checks` | scan flush, four-state check, port cases, flat timing, layout figures, clock gates, block BIST |
| `make precoder-port-cases` | the five port cases on the RTL, one simulator run each |
| `make check-floorplan-placed` | the floorplan and scan check of both levels' placed DEFs |
| `make power-phases` | the sign-off tool's power in a window of each phase of a partition and at the top, and the block's power in each window (scripts/power.mk) |
| `make power-units` | the peak window's power by unit and kind at both levels |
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
| sim/ | the SRAM's simulation model |
| tb/ | the self-checking top-level testbench, the port cases' testbench, the benches of the scan flush and the four-state check, and the SRAM monitor of the block BIST runs |
| model/ | the bit-exact reference model and the vector generator |
| tests/cases/ | generated vectors |
| designs/, signoff/ | design descriptions, sign-off configurations, the open items (signoff/pending) |
| constraints/ | SDC by level and mode |
| flow/ | the layout flow: common stages, each level's settings, the bump map |
| scripts/ | own checks, hand-off read-back and generators |
| tools/ | everything that names the tools |
| doc/ | the specification (plan, interface), design review, model, integration notes, IR report |
| runs/ | the run table, the recorded sign-off figures and a record of each run that decided something |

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

The picture is the routed top of run s03, which run s04 (release 1.0) drew
again byte for byte, with the partitions shown by their abstract (the
routed partition is doc/pictures/partition_routed.png).

**The block is signed off, and release 1.0 is tagged `v1.0` on commit
8695e8e.** One `make signoff RELEASE=1` from a clean checkout of that
commit (run s04) took both levels from synthesis to GDS and gave SIGNOFF
PASS at the partition and at the top against the sign-off tool's release
bars, every own check passed, and `make handoff` then built every view and
read them back (runs/s04_release.rst). signoff/pending is empty.

The RTL was frozen at commit 1ba420a and declared frozen again at commit
3151352, after the reset change of design review case 18 (the plan, RTL
freeze).

## Targets and results

Figures of run s04 (release 1.0), one `make signoff RELEASE=1` from a
clean checkout of commit 8695e8e, unless a row says otherwise. They equal
those of run s03, the first clean build of this layout. Slack is the
sign-off tool's, with extracted parasitics and 5% OCV, in the worst mode.

| target | specification | measured | run |
|---|---|---|---|
| carrier (137 RBGs, 16 beams) | at most 90,000 cycles | 78,569 | bench `+test=workload` |
| longest RBG | at most 5,000 cycles | 4,641 | bench `+test=workload` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks at the release | s04 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks at the release | s04 |
| partition slack | not negative | setup +37.7 ps (SS), hold +6.3 ps (FF) | s04 |
| top slack (partitions by their views) | not negative | setup +163.9 ps (SS), hold +11.6 ps (FF) | s04 |
| flat slack across the hierarchy | not negative | setup +31.3 ps (SS), hold +7.7 ps (FF) | s04, own script |
| insertion, `clk` pin to any flop | at most 590 ps | 439 ps (SS), 330 ps (TT), 269 ps (FF) | s04, own script |
| insertion, partition pin to its flops | at most 350 ps | 204 ps (SS) | s04, own script |
| skew within a partition | at most 80 ps | 22 ps (SS) | s04, own script |
| skew across the hierarchy | at most 100 ps | 28 ps (SS) | s04, own script |
| static IR drop, partition, at peak power | 0.6% share of 2.4% | 0.26% VSS (1.81 mV), 0.24% VDD | s04 |
| static IR drop, top, fed at the bumps | 1.8% share of 2.4% | 1.00% VDD (6.98 mV), 0.80% VSS (5.63 mV) | s04 |
| static IR drop, block, at 1.25 times peak | at most 3% of 0.7 V per rail | 1.55% VDD (10.8 mV), 1.33% VSS (9.3 mV), the levels' worst drops added | s04, doc/ir_report.rst |
| power in the peak window | | partition 22.5 mW (SRAMs 7.6 mW, an estimate); top's own cells 18.1 mW | s04 |
| memory BIST and TAP on the final netlists | pass | 10 of 10 runs (5 runs, 2 random starts), all 32 SRAMs tested | s04, own script |
| partition utilization at floorplan | 54% | 53.6% (61.4% routed) | s04, own script |
| channels between partitions | at most 10 um | 9.83 um | s04, own script |
| SLVT share | at most 28% of instances | partition 6.0%, top 1.4%, all 5.5% | s04, own script |
| scan chains | flushed, clk chains within 10% | 2 and 17 chains flushed; 6,341 to 6,342 flops | s04, own script |
| no control output unknown after reset, partitions in reset | four-state simulation | passes, RTL and netlist, both levels | s04, own script |
| coverage | at least 90% of lines and branches | 97.9% and 95.3% (partition); 98.4% and 95.0% (top) | s04 |
| mutants | sign-off's mutation check | 28 of 30 and 16 of 20 (partition); 29 of 30 and 18 of 20 (top) | s04 |
| partition cells (synthesis) | about 26,000 planned, at most 52,000 | 50,581 | s04 |
| top cells (synthesis) | about 18,000 planned, at most 54,000 | 40,422 (8 of them the partitions) | s04 |
| outlines | at most 20,420 and 205,500 um2 | partition 142.668 x 143.1 um (20,416 um2); block 608.796 x 337.5 um (205,469 um2) | s04 |

## Open items

- Margins that fell with the rebuilt layout of run s03, each with its
  cause in runs/s03_clean_signoff.rst: partition setup at SS from +43.4 to
  +37.7 ps and hold at FF from +8.1 to +6.3 ps, and flat setup at SS from
  +36.8 to +31.3 ps. All are met, and release 1.0 carries them.
- The kit gives the SRAM as an abstract only, so the block GDS holds 32
  empty SRAM cells for the chip's own SRAM layout.
- The port budgets count from the mean clock arrival at the block's
  registers, not from the `clk` pin (the integration notes, Clocks).
- The top's clock tree follows the plan's shape (trunk down the centre
  channel, split west and east) but is built by the tree builder, with no
  tap for each column placed by hand.
- Both levels hold about twice the plan's cell estimates; all levels
  together place about 527,000 cells against the 226,000 planned.
- The top's Liberty view times the partitions by their own views; flat
  timing across the hierarchy is the project's own run.
- The sign-off DRC reads a sample of each die (415 of the top's 2,074
  windows), and SRAM timing, power and IR drop rest on a typical-only SRAM
  model and are estimates (the integration notes, Status).
- Known surviving mutants and other weaknesses: the plan, Verification.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutation
checks at both levels, the partition's flow through scan stitch with an
equivalence check of that netlist against the RTL, the early sign-off check
of the constraints at both levels (the top's on partition views written
from the placed partition), and the floorplan check. It passed in 19.5
minutes on 15 cores from a clean clone of commit c685abe (run c07).

`make signoff` runs outside CI. From a clean checkout it takes both levels
to GDS, runs the full sign-off at the partition and then at the top, each
recording its figures in runs/signoff.csv, and then the project's own
checks: layout figures, the scan flush, the four-state and reset check,
flat timing across the hierarchy and memory BIST with the TAP on the final
netlists. It took 2 h 47 min on 15 cores (run s03). `make signoff
RELEASE=1` holds both levels to the release bars instead, which compare the
figures with the committed record. It took 2 h 54 min (run s04).

| target | what it builds |
|---|---|
| `make partition-final`, `make precoder-final` | a level from synthesis to routed GDS, with its pictures |
| `make partition-abstract`, `make precoder-abstract` | a level's LEF and its Liberty at SS, TT and FF |
| `make signoff` | both levels to GDS, the full sign-off run at the partition and then at the top, and the project's own checks |
| `make own-checks` | scan flush, four-state check, flat timing, layout figures, block BIST |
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
| rtl/ | the RTL: common wrappers, the partition and the top |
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

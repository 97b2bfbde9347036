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

The picture is the routed top of run t11, with the partitions shown by
their abstract (the routed partition is doc/pictures/partition_routed.png).

**The block is not signed off.** The partition passed the full sign-off
run (SIGNOFF PASS, run p18). The top has been taken to routed GDS and
through every check of the sign-off tool on its final layout, in two runs
(run t11). All passed but two, which stand in signoff/pending: gatesim
fails from one of its four random starts, and levels asks for the
partition's full run to be repeated after the top's RTL changed. The
project's own checks pass at both levels.

The RTL is frozen at commit 1ba420a (the plan, RTL freeze).

## Targets and results

Figures from commit 513520b (runs p17, p18, t10 and t11; the partition's
layout is that of p17) unless a row says otherwise. Slack is the sign-off
tool's, with extracted parasitics and 5% OCV, in the worst mode.

| target | specification | measured | run |
|---|---|---|---|
| carrier (137 RBGs, 16 beams) | at most 90,000 cycles | 78,569 | bench `+test=workload` |
| longest RBG | at most 5,000 cycles | 4,641 | bench `+test=workload` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | p18 |
| top sign-off | SIGNOFF PASS | not signed off: 26 checks pass, gatesim and levels fail (pending), record not run | t11 |
| partition slack | not negative | setup +43.4 ps (SS), hold +8.1 ps (FF) | p18 |
| top slack (partitions by their views) | not negative | setup +149 ps (SS), hold +9.0 ps (FF) | t11 |
| flat slack across the hierarchy | not negative | setup +36.8 ps (SS), hold +6.5 ps (FF) | t10, own script |
| insertion, `clk` pin to any flop | at most 590 ps | 423 ps (SS), 260 ps (FF) | t10, own script |
| insertion, partition pin to its flops | at most 350 ps | 197 ps (SS) | t10, own script |
| skew within a partition | at most 80 ps | 27 ps (SS) | t10, own script |
| skew across the hierarchy | at most 100 ps | 37 ps (SS) | t10, own script |
| static IR drop, partition, at peak power | 0.6% share of 2.4% | 0.27% (1.92 mV) | p18 |
| static IR drop, top, fed at the bumps | 1.8% share of 2.4% | 1.01% VDD (7.05 mV), 0.81% VSS | t11 |
| power in the peak window | | partition 22.8 mW (SRAMs 7.6 mW); top's own cells 18.1 mW; block about 200 mW as their sum | p18, t11 |
| partition utilization at floorplan | 54% | 53.8% (61.7% routed) | p17, own script |
| channels between partitions | at most 10 um | 9.83 um | t11, own script |
| SLVT share | at most 28% of instances | partition 5.8%, top 0.5%, all 5.2% | p17, t11, own script |
| scan chains | flushed, clk chains within 10% | 2 and 17 chains flushed; 6,341 to 6,343 flops | own script |
| no control output unknown after reset | four-state simulation | passes, RTL and netlist, both levels | own script |
| coverage | at least 90% of lines and branches | 97.9% and 95.3% (partition); 98.4% and 94.9% (top) | p18, c03 |
| mutants | sign-off's mutation check | passes at both levels | p18, c03 |
| partition cells (synthesis) | about 26,000 planned, at most 78,000 | 51,128 | p17 |
| top cells (synthesis) | about 18,000 planned, at most 54,000 | 40,439 (8 of them the partitions) | t11 |
| outlines | rectangle | block 608.796 x 337.5 um (205,469 um2); partition 142.668 x 143.1 um (20,416 um2) | t11, p17 |

## Open items

- Top gatesim (signoff/pending): from one random start the partitions see
  their reset released for the first clock edge, because the top's reset
  pipeline register into each column has no reset, and the beam union's
  internal assertion fires. The fix changes the frozen RTL (the assertion
  waits for a reset, or the register is cleared with the reset's
  assertion), and both levels must then be signed off again.
- Top levels (signoff/pending): the partition's passing run p18 predates
  the top's RTL change of commit 1ba420a, which its bench reads. The
  partition's bench, coverage, gatesim and mutants passed again on the
  current RTL (run p19), and a repeat of its full run had passed every
  check but power, ir and record when the session ended (run p20); the
  full run has to be repeated, without a stop (about an hour).
- The top's record check has not run, so runs/signoff.csv holds the
  partition's figures alone.
- The top's clock tree follows the plan's shape (trunk down the centre
  channel, split west and east) but is built by the tree builder, with no
  tap for each column placed by hand.
- CI took 31 minutes under load (run c03), over the 20 aimed at.
- Both levels hold about twice the plan's cell estimates; all levels
  together place about 530,000 cells against the 226,000 planned.
- The top's Liberty view times the partitions by their own views; flat
  timing across the hierarchy is the project's own run (t10), which takes
  the inputs of a gate one by one, as the levels' own timing does.
- Known surviving mutants and other weaknesses: the plan, Verification.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It takes about 31 minutes on 15 cores (run c03). It runs the sign-off tool's
lock, design, bench, coverage and mutation checks at both levels, the
partition's flow through scan stitch with an equivalence check of that
netlist against the RTL, the partition through routing for the views that
the top's early check reads, the early sign-off check of the constraints at
both levels, and the floorplan check.

| target | what it builds |
|---|---|
| `make partition-final`, `make precoder-final` | a level from synthesis to routed GDS, with its pictures |
| `make partition-abstract`, `make precoder-abstract` | a level's LEF and its Liberty at SS, TT and FF |
| `make signoff` | both levels to GDS, the full sign-off run at the partition and then at the top, and the project's own checks |
| `make own-checks` | scan flush, four-state check, flat timing and layout figures |
| `make handoff` | the chip's deliverables under build/handoff/, after `make signoff` |
| `make bumps` | the bump map and the sign-off feed points, for the block's outline |
| `python3 model/make_cases.py` | the bench's vectors in tests/cases/ from the reference model |

Build results land in build/, which is never committed.

## Tools

The project needs the sign-off tool `signoff` (only SIGNOFF PASS is signed
off), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
OpenROAD for pictures, KLayout for the GDS merge, Verilator, Python 3 with
NumPy, and the synthesis, layout, simulation and equivalence tools named in the Tools
document in tools/, which also says which tool runs each step.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the RTL: common wrappers, the partition and the top |
| sim/ | the SRAM's simulation model |
| tb/ | the self-checking top-level testbench, and the benches of the scan flush and the four-state check |
| model/ | the bit-exact reference model and the vector generator |
| tests/cases/ | generated vectors |
| designs/, signoff/ | design descriptions, sign-off configurations, the open items (signoff/pending) |
| constraints/ | SDC by level and mode |
| flow/ | the layout flow: common stages, each level's settings, the bump map |
| scripts/ | own checks and generators |
| tools/ | everything that names the tools |
| doc/ | the specification (plan, interface), design review, model, integration notes |
| runs/ | the run table, the recorded sign-off figures and a record of each run that decided something |

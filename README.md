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

![Placed top: eight partitions facing the spine](doc/pictures/precoder_placed.png)

The picture is the placed top of run t08 (placement density over the spine;
the partitions are shown by their abstract).

**The design is not signed off.** The partition has been taken through its
clock tree, routing and GDS (run p12, picture in doc/pictures/); the top
through detailed placement. The top's clock tree and routing, the full
sign-off run at both levels, power and IR drop are not done yet; see Open
items.

## Targets and results

Figures from commit 6497279 (runs p14 and t08) unless a row says otherwise. Placed
timing is at SS with an ideal clock, before the clock tree.

| target | specification | measured | run |
|---|---|---|---|
| carrier (137 RBGs, 16 beams) | at most 90,000 cycles | 78,569 | bench `+test=workload` |
| longest RBG | at most 5,000 cycles | 4,641 | bench `+test=workload` |
| bench runs on RTL | all pass | 12 of 12 | `signoff run --only bench` |
| mutants | 26 of 30, 14 of 20 in control | passed at both levels | `signoff run --only mutants` |
| partition placed WNS, func and bist | slack not negative at sign-off | 0 (worst +38 ps), TNS 0 | p14 |
| top placed WNS, func and bist | slack not negative at sign-off | 0 (worst +124 ps), TNS 0 | t08 |
| partition cells (synthesis) | about 26,000 planned, at most 78,000 | 51,149 | p14 |
| top cells (synthesis) | about 18,000 planned, at most 54,000 | 40,441 | t08 |
| partition utilization at floorplan | 54% | 53.8% | p14 |
| SLVT share | at most 28% of instances | 5.1% (top 0.6%) | p11 |
| channels between partitions | at most 10 um | 9.83 um | t08 |
| block outline | rectangle | 608.80 x 337.50 um | t08 |
| partition insertion delay, skew (routed, SS) | at most 350 ps, 80 ps | 205 ps, 14 ps | p12 |
| partition routed slack | not negative | setup +22.0 ps (SS), hold +4.7 ps (FF) | p14 |
| partition routing | no violation, M6 at most | 0 violations, nothing above M6 | p12, sign-off's routing check |
| block insertion delay, skew | at most 590 ps, 100 ps | top tree not built yet | |
| block static IR drop at 1.25 x peak | 3% per rail | not run yet | |
| partition sign-off | SIGNOFF PASS | FAIL: rtl (197 solver registers) and gatesim (stuck-bit name, fixed since); 23 other checks pass | p15 |
| partition static IR drop at peak | 0.6% share of the 2.4% | 0.25% (whole workload, SRAM power not yet set) | p13 |
| top sign-off | SIGNOFF PASS | not run yet | |

## Open items

- The top's clock tree and routing, the block GDS, the hand-off views built
  from the routed partition, and the full sign-off run at both levels.
- The partition's insertion delay is 205 ps at SS, against the plan's
  300 ps target (the cap is 350 ps); the top's tree must be balanced to it.
- Power from the sustained run's peak window, the SRAM power setting, and
  static IR drop from the bump map.
- The project's own scripts for insertion delay and skew, flat timing,
  the scan shift simulation and the four-state check after reset.
- The partition's rtl check: 197 registers of the solver have another next
  state in the sign-off tool's reading of the RTL than in the netlist,
  while the equivalence tool proves the netlist equal to the RTL (run p15).
- Coverage is 97.9% of lines and 95.3% of branches at the partition (p13);
  CI does not run it yet, and the RTL is not frozen.
- The cell counts are about twice the plan's estimates at both levels.
- Known surviving mutants and other weaknesses: doc/plan.rst, Verification.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It takes about 24 minutes on 15 cores (run c02). It runs the sign-off
tool's lock, design, bench and mutation checks at both levels, the partition's flow through global placement and scan stitch with
an equivalence check of that netlist against the RTL, the early sign-off
check of the constraints at both levels, and the floorplan check.

| target | what it builds |
|---|---|
| `make partition` | the partition through detailed placement, timing reports and its abstract views |
| `make precoder` | the same for the top, on the partition's views, with the layout picture |
| `python3 model/make_cases.py` | the bench's vectors in tests/cases/ from the reference model |

Build results land in build/, which is never committed.

## Tools

The project needs the sign-off tool `signoff` (only SIGNOFF PASS is signed
off), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
OpenROAD for pictures, Verilator, Python 3 with NumPy, and the synthesis,
layout, simulation and equivalence tools named in tools/README.rst, which
also says which tool runs each step.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the RTL: common wrappers, the partition and the top |
| sim/ | the SRAM's simulation model |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the vector generator |
| tests/cases/ | generated vectors |
| designs/, signoff/ | design descriptions and sign-off configurations |
| constraints/ | SDC by level and mode |
| flow/ | the layout flow: common stages and each level's settings |
| scripts/ | own checks and generators |
| tools/ | everything that names the tools |
| doc/ | the specification (plan, interface), design review, model, integration notes |
| runs/ | the run table and a record of each run that decided something |

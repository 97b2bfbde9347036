p12: clock tree, routing and stream of the partition
====================================================

The placed database of p11 (57,285 instances, func WNS 0 at SS with an
ideal clock) went through the three new stages: the clock tree with timing
repair at SS, TT and FF (``6_clock``), global and detailed routing with
fill (``7_route``), and the final DEF, netlist, stream and routed timing
(``8_final``). The stages ran from make on 8 threads, on a machine that
other builds shared, and no earlier stage was run again. A second run after
small edits to the scripts gave byte-identical DEFs, in 44 s, 19 s and 14 s
for the three stages.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - clock tree and repair
     - 72 s
     - 1.7 GB
   * - global and detailed route, fill
     - 27 s
     - 1.8 GB
   * - final DEF, netlist, extraction and timing
     - 18 s
     - 1.4 GB
   * - stream
     - 17 s
     - 0.8 GB
   * - pictures
     - 14 s
     - 0.5 GB

Clock tree
----------

The tree has 390 buffers (221 ``BUFx12``, 169 ``BUFx8``, all LVT) in four
or five levels over 11,041 sinks, with ``-max_skew 60`` and the clock wires
estimated at M5. Latency is taken at each register's clock pin midway
between its early and late arrival, as the port budgets take it, and
clock gates are left out.

.. list-table::
   :header-rows: 1

   * - corner
     - flops, placed (ps)
     - spread
     - flops, routed (ps)
     - spread
     - SRAMs, routed (ps)
   * - SS
     - 218 to 229, mean 225
     - 11.1
     - 197 to 211, mean 205
     - 13.9
     - 194 to 197
   * - TT
     - 158 to 169, mean 165
     - 11.1
     - 144 to 156, mean 150
     - 11.9
     - 142 to 144
   * - FF
     - 123 to 135, mean 130
     - 11.6
     - 114 to 125, mean 119
     - 11.2
     - 113 to 115

The insertion delay is 205 ps at SS, under the plan's 300 ps and well
under its limit of 350 ps, and the skew is 14 ps against 60. No delay was
added to reach the planned figure: the top balances against the latency
that the routed views give.

The SRAM clock pins needed no handling of their own. Each SRAM is clocked
through the clock gate of its ``ram_256x64``, and the tree builder hung
these four gates on the register tree, each on a net driven by a tree
buffer that also drives 12 or 13 buffers of the next level, and sized them
up to ``ICGx8DC``. The SRAMs are clocked 9 ps ahead of the flops' mean. The
stage now stops if an SRAM's clock lands outside the skew limit of the
flops at any corner, or the latency passes its limit.

Timing repair
-------------

The constraints are read again once the tree stands, so that the port
budgets count from the mean clock arrival. Setup was repaired with the
10 ps margin of the placed stage, and hold with 10 ps at every corner, the
SRAM data pins against a hold uncertainty of 20 ps instead of 10. Only 16
endpoints missed hold at no margin, but 3,239 fell inside it, mostly scan
paths from one flop's ``QN`` straight into the next one's ``SI``, and the
repair put in 3,608 hold buffers (2.3% of the cell area, utilization 59.5%
to 61.6%). It also changed the Vt of 3,298 cells, and SLVT is 5.4% of the
instances.

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - after the tree and repair, placement estimate
     - +31.7
     - +24.5
     - +9.1
   * - after global route, route estimate
     - +29.3
     - +25.9
     - +7.3
   * - routed and extracted
     - +36.3
     - +24.3
     - +7.2
   * - sign-off
     - +41.8
     - +23.1
     - +3.7

The worst hold at sign-off is a port path at FF, ``scan_in[0]`` to
``u_beam_union.next[28]/SI``. Between registers hold is +7.3 ps, and at the
SRAM pins +11.6 ps over their 50 ps hold.

Routing
-------

Global routing on M2 to M6, with a 25% adjustment on every layer, ended
without overflow after two extra passes. Its first routes were 2,408 tracks
over on 1,180 gcell edges, the tightest gcell is filled to 92% of what
detailed routing can take, and 22.9% of the tracks are used.

The antenna check found nothing (ASAP7 has no antenna rules). Detailed
routing went from 6,056 violations in its first pass to none in its sixth,
with 295,646 um of wire (M2 57,209, M3 94,552, M4 68,207, M5 53,703, M6
21,975, nothing above) and 593,966 vias. Fill takes plain fillers of all
three Vts. A first try with LVT fillers alone stopped, because each Vt's
implant needs fillers of its own, and decaps are left out since
they can break spacing to wires once these are routed.

The stream is written by KLayout from ``final.def``, in the DEF's folder,
with the kit's layer map and the three cell libraries' streams, and it
holds the routed vias. The kit has no layout of ``fakeram_256x64``, so the SRAM
stays an empty cell. Extraction hands nothing to the timer until its SPEF
is written and read back: the first routed report read 124 ps of latency at
SS, with no wires at all, and ``8_final`` now reads the SPEF.

Sign-off
--------

``make partition-routed`` (slack, electrical, clocks, routing and
placement) passed every item, in 1,051 s and 6.8 GB on 8 jobs.

.. list-table::
   :header-rows: 1

   * - check
     - items
     - notes
   * - placement
     - 4 of 4
     - utilization 61.6%, cells within 12.4 um of a tap
   * - electrical
     - 19 of 19
     - worst slew 188 ps of 320 at SS, no fanout limit set
   * - slack
     - 54 of 54
     - setup +41.8 ps (func SS), hold +3.7 ps (FF)
   * - routing
     - 5 of 5
     - no violations, opens or shorts, nothing above M6
   * - clocks
     - 15 of 15
     - latency 204 ps at SS, skew 11.9 ps, port registers within 5.1 ps of the mean, clock slew 32 ps at TT

Not checked: drc and lvs on the stream, power and drop, and the views for
the top, which still come from the placed database.

Othrys-PRC integration
======================

Othrys-PRC is delivered as one hardened block for the chip's core. It holds
eight copies of one hardened partition and the spine that joins them, runs
on one 0.7 V supply fed from the chip's bump array, and uses every metal
layer up to M9, so nothing of the chip is routed over it. Its outline as
placed is 608.69 x 336.96 um, with partitions of 142.56 x 142.56 um.

Deliverables
------------

Make writes every deliverable under ``build/``. The table gives where each
stands today.

.. list-table::
   :header-rows: 1

   * - deliverable
     - content
     - path
   * - block GDS
     - the block's layout with the partitions merged in
     - not built yet (the partition's is ``build/partition/final.gds``)
   * - abstracts
     - LEF of the block, and of the partition for hierarchical checks
     - ``build/partition/abstract/precoder_partition.lef`` (from the placed partition); the block's not built yet
   * - timing models
     - Liberty of the block, one for each corner (SS at 0.63 V and 100 C,
       TT, FF), each written with that corner alone
     - ``build/partition/abstract/precoder_partition_{SS,TT,FF}.lib`` for the partition; the block's not built yet
   * - bump-to-rail map
     - each bump site over the block with its rail, VDD or VSS
     - ``build/precoder/bumps.csv``, from ``scripts/bumps.py``
   * - IR report
     - static drop of each rail at peak power, with the bumps as feed
       points
     - not run yet
   * - netlist
     - the final netlist with scan stitched, and the chains' order
     - ``build/partition/final.v``; the top's ``build/precoder/5_detail_place.v`` (placed)
   * - SPEF
     - parasitics, one file for each corner
     - ``build/partition/final.spef``; the top's not built yet
   * - SDC
     - one for each mode: functional, shift, BIST
     - ``constraints/LEVEL/{func,shift,bist}.sdc``

Clocks
------

``clk`` (800 MHz), ``apb_pclk`` (100 MHz) and ``tap_tck`` (25 MHz) are
asynchronous to each other. The chip's tree is balanced against these
figures of the block.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - insertion delay, ``clk`` pin to any flip-flop
     - 590 ps
     - to be measured (about 500 ps planned)
   * - skew across the block
     - 100 ps
     - to be measured
   * - mean clock arrival at the port registers
     - 
     - to be measured

The port budgets below count from the mean clock arrival at the block's
registers, not from the ``clk`` pin. The chip's registers on these paths
should therefore be clocked at that arrival, which the timing models give.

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
     - south, middle
     - to be confirmed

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
     - any time; synchronized inside. ``apb_pready`` is low until two
       ``apb_pclk`` cycles after the release.
   * - ``tap_trst_n``
     - asynchronous
     - not synchronized. Release it with ``tap_tck`` low and TMS high; the
       TAP leaves Test-Logic-Reset on the next rising edge.

The configuration registers keep their values through a core reset, and a
configuration transfer in flight completes through an APB reset.

Test
----

``test_mode`` and ``scan_en`` are static and must be 0 in functional use.

For scan test, ``test_mode`` is 1. The reset ports then act on the
flip-flops directly, bypassing the synchronizers, and every clock gate is
open. There are 17 chains: 0 to 15 on ``clk`` and 16 on ``apb_pclk``, all
shifted at 100 MHz with ``scan_en`` at 1. The ``tap_tck`` domain and the
reset synchronizers are not scanned, and ``tap_trst_n`` is held low
throughout scan test. A chain may invert between its ``scan_in`` and
``scan_out``, so the chain order delivered with the netlist gives each
chain's polarity.

Memory BIST runs in functional mode through the TAP. Loading the MBIST
instruction (``1000``) starts March C- on all 32 SRAMs at ``clk`` rate,
about 2,600 cycles once every RBG in flight has left. ``srs_ready`` is low
meanwhile. The BIST status register gives the state and one fail flag for
each SRAM, as the interface manual's TAP and memory BIST section gives.

Power
-----

The block takes its supply from the chip's bump array at 50 um pitch, VDD
and VSS alternating, about 45 bumps over the block. Static drop is within 3%
of 0.7 V on each rail at 1.25 times the peak power. The peak is all eight
partitions in mapping while the DFT streams. Peak power and the measured
drop: to be measured.

Status
------

The design is not signed off yet. No figure in these notes has been
measured on a layout, and every value marked to be measured or to be
confirmed will come from the first complete runs of synthesis, layout and
sign-off at both levels.

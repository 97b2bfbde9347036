b01: memory BIST and the TAP on the block's final netlists
==========================================================

``make block-bist`` simulates the block as built: the top's final netlist,
eight copies of the partition's final netlist, the SRAM model and the kit's
cell models, at zero delay. Timing is left to the timer, which signs it off.
Each of the bench's five BIST and TAP runs starts from two random states of
every flip-flop (seeds 1 and 2). A monitor bound to every SRAM instance
counts the addresses written and read while its partition's ``bist_start``
is high, after the first reset.

The netlists below are those of the clean run s01 (commit 094f775), on
the first version of the reset change. The runs took under two minutes on
8 threads. ``make signoff`` of run s03 ran the same check on its final
netlists, with the final reset tree, and all 10 runs passed there too.

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - verdict
     - simulated
     - wall time
   * - ``tap``
     - 1, 2
     - pass, pass
     - 89.1 us
     - 40 s, 47 s
   * - ``bist_traffic``
     - 1, 2
     - pass, pass
     - 62.7 us
     - 31 s, 32 s
   * - ``bist_stuck`` (partition 5's scratch SRAM stuck at 1)
     - 1, 2
     - pass, pass
     - 11.5 us
     - 16 s, 12 s
   * - ``bist_every`` (every SRAM stuck at 1)
     - 1, 2
     - pass, pass
     - 11.5 us
     - 12 s, 14 s
   * - ``bist_every`` (every SRAM stuck at 0)
     - 1, 2
     - pass, pass
     - 11.5 us
     - 16 s, 11 s

Every run wrote and read all 256 addresses of all 32 SRAMs.

The check was seen to fail on bad inputs, on an earlier netlist of the same
RTL:

- ``bist_traffic``, which expects every SRAM to pass, with partition 2's
  weight SRAM stuck: BENCH FAIL from both starts.
- ``bist_stuck`` with partition 3's scratch SRAM stuck in place of
  partition 5's: ``BIST done with fail flags 00004000, expected 00400000``.
- ``apb``, which never starts BIST: ``0 of 32 SRAMs tested``.
- ``tap`` with a time limit of 5 s: ``time-out``.

The simulator's two-state mode with a random start did not finish a
ten-second run in ten minutes, so the random start is set in every flop at
time zero instead (tools/block_bist.mk).

p17: the rtl check's crosswise flops, and the frozen RTL
========================================================

Runs p13 and p15 failed the sign-off tool's rtl check on 197 solver
registers, while the equivalence tool proved the netlist equal to the RTL.
The two readings of the RTL were compared flop by flop with Yosys: the
sign-off reader (read_slang) against the synthesis tool's own reading. Every
solver register agreed but the substitution's ``operand_ready`` and
``pivot_ready``, whose cones read the slot status arrays at ``~term``.

The arrays were declared ``logic vector_final [GROUP][8]``. The sign-off
reader packs each row into an 8-bit word with entry i at bit 7 - i and names
bit b of it ``vector_final[g][b]``; synthesis keeps each element as a flop
of its own, so its ``vector_final[g][b]`` is entry b. Both compute the same
logic, but the check pairs the flops by name, crosswise, and every register
fed by them (the issue logic, the RAM address, the multiplier's held
operands) then differs. The equivalence tool matches registers from reset
by their behaviour, so it never saw a difference.

Declared ``logic [7:0] vector_final [GROUP]``, entry i is bit i for every
reader; no read or write changed. With the RTL patched and the layout of
p15 unchanged, the rtl check passed alone (646 s, no difference in 64
random runs; 833 registers left to the random runs, against 835).

The four-state check after reset also found ``status_rbg_cycles`` unknown
from reset until the first RBG had left; it is now cleared by the reset.
With both changes the partition's RTL is final (commit 2a8e7ac), and the partition and
the top were rebuilt from synthesis to GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - p15
     - p17
   * - rtl check
     - FAIL, 197 registers
     - see the full run below
   * - partition routed setup at SS
     - +22.0 ps
     - +36.2 ps
   * - partition routed hold at FF
     - +4.7 ps
     - +8.7 ps
   * - partition insertion at SS (mean, skew)
     - 205 ps, 14 ps
     - 186 ps, 27 ps
   * - cells, layout
     - 
     - 59,760 and 4 SRAMs

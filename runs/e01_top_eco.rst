e01: ECO of the top on release 1.1's routed database
====================================================

Run v01 found that a core reset leaves the APB domain's copies of
``STATUS`` and the counters at their values from before the reset (design
review case 23). The fix changes one branch of ``apb_regs``:

::

        end else if (!link_rst_n) begin
   -      shadow_status[8] <= 1'b0;
   +      shadow_status <= 9'd0;
   +      shadow_order_errors <= 16'd0;
          ... every other shadow register ...
        end

It is the patch ``eco/apb_copies.patch``, which make applies to a copy of
``rtl/`` in ``build/eco/rtl``. ``rtl/`` and the scripts that build release
1.1 are unchanged, so make still builds release 1.1's databases first. For
each of the 144 shadow bits other than ``cfg_loaded``, the new next state
is the old one and-ed with ``finish | link_rst_n``, where ``finish`` is
``busy & (acknowledge_sync == request)``. With the patch, all twelve bench
runs pass on the RTL.

The stage
---------

``flow/precoder/eco.tcl`` reads release 1.1's routed top
(``build/precoder/8_final.odb``) with its three corners and its SPEF,
removes the fill and opens an incremental global route. It then adds the
changed logic: an XOR2 and a NOR2 that form ``finish`` from the registers'
outputs, an OR2 with ``link_rst_n`` (found by tracing the reset
synchronizer's output through its scan bypass and inverter), eight BUFx4
that each drive a band of 18 shadow registers, and an AND2 ahead of each
register's D pin. The new cells start on their registers and are legalized
with every other cell locked. The wires of every net whose pins changed are
destroyed and routed again, and the stage fills, connects the supplies and
checks placement, macros and supplies. It stops if any start cell was
removed, resized or moved, and writes the ECO's database, DEF and netlist
into ``build/precoder_eco/``. The patched RTL is synthesized with the top's
own script and settings, for the equivalence check; the stage adds its
cells as written in the script rather than reading that netlist.

This run was made on a copy of the build of release 1.1's layout, with the
stage, the equivalence check and a partial sign-off run. The sign-off of the
ECO is run s07.

::

   link_rst_n: net _36981_, after _47329_
   eco: 155 cells added, 144 registers cleared by link_rst_n
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: cells added 155, removed 0, resized 0, moved 0
   eco: nets routed new 155, rerouted 152, of which 4 beside the edit (_02996_ _08465_ _34109_ net3856)

The router rerouted four nets beside the edit, which it had to move for
the new wires. Worst slack before and after the ECO, in ps, from the stage:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - setup before
     - setup after
     - hold before
     - hold after
   * - SS
     - ``clk``
     - 136.0
     - 136.0
     - 41.8
     - 41.8
   * - SS
     - ``apb_pclk``
     - 5,095.3
     - 5,092.5
     - 45.9
     - 45.8
   * - FF
     - ``clk``
     - 340.4
     - 340.3
     - 12.2
     - 12.2
   * - FF
     - ``apb_pclk``
     - 5,540.2
     - 5,539.1
     - 19.0
     - 19.0

The shortest hold path through the new logic has 108 ps of slack at FF.
The ECO's LEF is the same as release 1.1's.

Equivalence and sign-off
------------------------

The project's equivalence run passed both of its steps: the patched RTL
against its synthesis, and that synthesis against the ECO's final netlist,
register by register with ``scan_en`` and ``test_mode`` at 0. A first
version named each new cell as its output net, and the netlist reader of
the sign-off tool's equivalence, RTL and frozen checks refused it; the
cells are now named ``<net>_gate``. A partial sign-off run on the ECO
(``signoff/precoder_eco.toml``) then passed frozen (6 items, keeping
placement, ports, pins, pin order, outline and clock tree with no
exception), equiv, rtl, placement, electrical, slack (63 items) and
routing. Its clocks check was still running when the run was stopped, so
it is not counted here. The equivalence check was not seen to fail on a bad
input in this run.

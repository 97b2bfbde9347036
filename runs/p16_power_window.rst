p16: power in the peak window and the SRAMs' share
==================================================

The sign-off tool's power and IR checks were run alone on the routed
partition of p14, with the window set to the workload's peak figures
(6,215 to 6,509 ns of the 100,416 ns run), to read each SRAM's power before
the SRAM setting was made.

.. code-block:: text

   PASS  power        3 of 3 items passed, 2696 s
           note: activity is counted from 6215 to 6509 ns of the run's 100416
           note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state,
           if anything, so power and IR drop are estimates

   u_ram_channel_0.u_macro  internal 0.0      leakage 0.129 mW  total 0.129 mW
   u_ram_channel_1.u_macro  internal 1.318    leakage 0.129 mW  total 1.447 mW
   u_ram_scratch.u_macro    internal 1.222    leakage 0.129 mW  total 1.412 mW
   u_ram_weight.u_macro     internal 0.912    leakage 0.129 mW  total 1.074 mW

Three SRAMs are active in the window: the scratch RAM that the mapping
reads, the weight RAM that it writes, and the channel RAM that the deal
loads with the next RBG. The idle channel RAM has its clock gated and shows
leakage alone. The three fall 3.57 mW short of 2.5 mW each, and the
partition's configuration now adds that sum, shared over the four
instances, as 0.89 mW each. Most of the 45 minutes went into compiling the
flattened netlist for the workload simulation (about 10 minutes) and the
simulation itself.

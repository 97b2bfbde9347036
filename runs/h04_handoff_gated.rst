h04: hand-off of the gated layout
==================================

``make handoff THREADS=4`` ran in the build of run s05, with the clone
moved to commit c6ddd29, whose hand-off scripts came after s05's commit and
touch no layout input. It built the top's abstract views, wrote the nine
stand-alone SDCs from the layout and read every view back in 1,079 s. All
five read-back checks passed:

::

   handoff_lef: precoder 596.754 x 332.1 um, 606 signal pins, 396 bump feed points met
   handoff_lef: precoder_partition 139.698 x 139.86 um, 557 signal pins met
   handoff_liberty: 18 interface checks met
   handoff_gds: build/handoff/precoder/precoder.gds holds 263 cells under precoder, each defined once
   handoff_sdc_check: every port slack of 9 mode and corner cases within 1.0 ps of the flow's SDC

The SDCs take ``clk`` at the reference register with an early and late
arrival of 403.4 and 459.4 ps at SS.

The slack of -709 ps at ``test_mode`` in func mode, seen in run h03 too, is
the timer's slack property of that port alone. ``report_checks -from
[get_ports test_mode]`` in a plain session with ``func_SS.sdc`` finds no
path, since case analysis holds the port at 0, and the property then reads
the port's own arrival against a required time of 0. Both sessions of the
read-back give the same value, so the comparison passes it.

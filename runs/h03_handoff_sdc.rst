h03: hand-off SDCs that stand alone, tried on the release 1.0 layout
=====================================================================

The hand-off SDCs of release 1.0 were copies of the flow's SDCs, which
source a Tcl file of the sign-off tool's installation for the budgets'
clock reference. The new generator (``scripts/handoff_sdc.py``) and
read-back (``scripts/handoff_sdc_check.py``) were run directly, at 4 jobs,
on the routed views and sign-off parasitics of run s04, before the gated
layout had been signed off.

Form of the numbers
-------------------

The flow's SDC gives each budget against the clock pin of the register
nearest the mean arrival. Three ways of writing that arrival as numbers
were compared with the flow's SDC on func at SS (600 ports, a setup and a
hold slack each):

.. list-table::
   :header-rows: 1

   * - form
     - slacks more than 0.001 ps off
   * - arrival added to each input budget, taken from each output budget
     - 5
   * - one virtual clock with the arrival as its source latency
     - 648
   * - a launch and a capture virtual clock, early and late latency swapped
     - 0

The first form missed at ``srs_ready`` (303.9 against 291.0 ps) and
``weight_valid`` (275.9 against 262.9 ps), whose worst paths come from
``rst_n`` under ``set_max_delay -ignore_clock_latency``: the timer leaves
out a latency there but keeps a delay. The third form is the one written.

Shift mode first picked other reference registers and left
``scan_out[3]`` to ``scan_out[6]`` untimed, because the kit's clock gate
keeps a ``when`` condition on its output arc that stops ``clk`` behind the
corner turn's two gates with ``test_mode`` at 1. The sign-off timer reads
that arc without the condition, so the generator and the read-back make
the same run-time copy of the kit's sequential libraries. The integration
notes, Clocks, ask the chip's timer for the same reading.

Read-back
---------

::

   mode   corner ports slacks untimed largest difference  at
   func   SS       600   1200       0         +0.0001 ps  scan_in[3] hold
   shift  TT       600   1200       0         +0.0000 ps  apb_paddr[0] setup
   handoff_sdc_check: every port slack of 9 mode and corner cases within 1.0 ps of the flow's SDC

On the old hand-off SDC the read-back failed, as it should:

::

   func   SS     session failed: ...: Error: func.sdc, 24 couldn't read file "/opt/signoff/sdc.tcl":
   a hand-off SDC sources nothing
   handoff_sdc_check: 1 of 1 mode and corner cases failed, at a tolerance of 1.0 ps

and on a copy of ``func_SS.sdc`` with the ``weight_ready`` budget moved from
680 to 690 ps:

::

   func   SS       600   1200       0        -10.0000 ps  weight_ready setup
     weight_ready: setup 218.065 ps with .../moved/func_SS.sdc, 228.065 ps with the flow's SDC
   handoff_sdc_check: 1 of 1 mode and corner cases failed, at a tolerance of 1.0 ps

The generator also stopped with exit 1 and wrote no file when one corner's
parasitics were missing. Writing the nine files took 8.6 minutes and the
read-back 11.5 minutes, on a loaded machine.

``test_mode`` shows a setup slack of -713 ps in func in both sessions, so
the comparison passes it. It is held at 0 by case analysis there, and run
h04 found no timed path from it. The gated layout's SDCs are written and
read back by ``make handoff`` after its sign-off run (run h04).

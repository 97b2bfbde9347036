v01: the bench at the interface's limits
========================================

Release 1.1's bench checked no exact cycle count, no vector case reached an
odd union size, a clamped pivot at a floor below 4 or a saturated value, and
the interface left two outcomes unstated: the events of ``RBG_CYCLES_MAX``
and what a reset does to a BIST session. Four survivors of the mutation
check changed only the schedule or an SRAM's clock gate. These runs extend
the bench and the interface and judge release 1.1's RTL against them. All
were made on the RTL with the sign-off tool's bench check (``signoff run
CONFIG --only design,bench``) unless a line says otherwise. No layout was
made.

What was added
--------------

.. list-table::
   :header-rows: 1

   * - run
     - added
   * - ``union``
     - first eleven RBGs of the new beams case alone in an idle block
       (``B`` = 8 with unions of 8, 5 and 2, then 9 to 16), each checked for
       the exact cycle of its first weight beat and for ``RBG_CYCLES_MAX``
       against the count from its last SRS and last weight beat; then the
       beams case's 15 RBGs, odd sizes among them, streamed beside the
       union case's even ones with random gaps and ``weight_ready``
   * - ``amplitude``
     - the new limits case: DFT output, ``L``, substitution and beam
       weight saturation, ``CFG_FLOOR`` 0 to 3, an all-zero RBG at a loading
       of 0
   * - ``bist_stuck``
     - three more sessions, with ``rst_n``, ``apb_presetn`` and
       ``tap_trst_n`` each asserted alone while the engines run, and an
       access on every port in the first cycle after each reset ends
   * - every run
     - the SRAM model fails the run at a clock edge with ``ce_in`` low, and
       at a read of a channel word more than 6 times, or of a weight word
       more than once, since it was written

The cases are written by ``model/make_cases.py``, which exits with an error
unless every limits RBG reaches its limit and, for each saturation, the
weights change when the model lifts it. Each generator check was seen to
fail once on a bad request (a floor of 4 for the ``L`` RBG, a loading of 256
for the zero RBG, a weight wholly in one component of one slot, two beams
RBGs swapped). The six older cases' input and output vectors are unchanged;
their meta words gained the union size, the limits mask and the copy's wait
``d``.

Results on release 1.1
----------------------

Eleven runs pass and ``bist_stuck`` fails. Every schedule figure and every
limit matched::

   BENCH SCHEDULE beams RBG 1 (B 8, union 5, d 10, partition 1): first weight beat 4258, expected 4258, RBG_CYCLES_MAX 3685, expected 3685
   BENCH SCHEDULE beams RBG 10 (B 16, union 16, d 10, partition 2): first weight beat 4626, expected 4626, RBG_CYCLES_MAX 4557, expected 4557
   BENCH LIMIT l_saturation reached in limits RBG 1, weights equal to the model
   BENCH LIMIT zero_gram reached in limits RBG 7, weights equal to the model

Each session's state through the TAP, its fail flags, ``srs_ready`` and the
cycle at which each port took its first transfer matched the interface
(Resets during a BIST session). The copies of core state did not::

   BENCH FAIL at 13382.100 ns: STATUS 400 ns into a core reset reads 00000001, expected 00000000 (mask ffffffff)
   BENCH FAIL at 13412.100 ns: ORDER_ERRORS 400 ns into a core reset reads 00000001, expected 00000000 (mask ffffffff)
   BENCH FAIL at 14602.100 ns: ORDER_ERRORS in the read that follows a core reset reads 00000001, expected 00000000 (mask ffffffff)

``apb_regs`` clears its shadow registers only with ``apb_presetn``; the core
reset, synchronized to ``apb_pclk`` as ``link_rst_n``, clears only
``shadow_status[8]`` (``cfg_loaded``). The copies are renewed again only
from the first handshake after the release, about 13 ``apb_pclk`` edges
later, so a read in a long core reset, and the first read after it, return
the counts of before the reset. The interface's rule that a read returns a
copy at most 400 ns old, and its statement that a core reset clears the
core's counters and flags, both fail there. The fix is the patch
``eco/apb_copies.patch``, which clears every shadow register with
``link_rst_n``. With it applied to a copy of ``rtl/``, all twelve runs
pass. The miss stands in signoff/pending for release 1.1's top until the
ECO is signed off.

The new checks, seen to fail
----------------------------

Each of the four survivors of release 1.1's mutation check (the plan,
Mutants that survive, as it stood) was made by hand in a scratch copy of the
RTL and run through the new bench:

.. list-table::
   :header-rows: 1

   * - mutant
     - failing line
   * - channel RAM 0's enable held high when no load is under way
     - ``word 0 read 7 times since it was written, at 8.425 ns`` (workload,
       union and tap runs)
   * - ``read_idle`` of the union's sum pass loaded with 15 for 13
     - ``beams RBG 1: first weight beat 4272 cycles after the last SRS beat,
       expected 4258`` and ``RBG_CYCLES_MAX 3685, expected 3699``
   * - substitution's ``pivot_bypass`` held at 0 in partition 0
     - ``beams RBG 0: first weight beat 3763 cycles after the last SRS beat,
       expected 3759``
   * - LDL's ``!pivot_item_1`` inverted in ``lower_coming``, partition 7
     - ``beams RBG 7: first weight beat 4336 cycles after the last SRS beat,
       expected 4335``

The reset checks were seen to fail with an expected edge moved by one
(``first APB read after APB reset ended at edge 4, expected 3``) and on
scratch copies of the RTL whose core reset leaves the session alone, whose
core reset clears the configuration, or whose TRST keeps the MBIST request
(``first SRS beat after TRST taken at clk edge 89, expected 11``). The
limit lines were seen to fail with one beat of the limits case flipped.

The mutant of channel RAM 0 holds the enable itself high, so the SRAM reads
in every idle cycle and its clock runs with it. The model's first check, a
clock edge with ``ce_in`` low, does not see that; it was seen to fail on a
scratch copy in which only the clock gate's enable was held high (``clock
edge with ce_in low at 0.925 ns``). The second check, the count of reads of
each word since its last write, fails on the mutant itself. Its limits come
from the phase table: the union's passes and the copy read a channel word
at most 3 times, each padding pass reads a sum word once (at most 6), the
egress reads a weight word once, and March C- reads each word once between
two writes. The scratch RAM is not held to a limit, since the Gram, LDL,
substitution and mapping phases read its words many times each.

Both checks were also run at gate level on release 1.1's final top netlist,
from random starts and from all ones: seven runs of the bench as it was
before this change with the first check, and six runs (union from four
starts, review, bist_every) of the new bench with both. All passed. The
scan flush fails without ``+ram_clock_free`` (``clock edge with ce_in low
at 48215.000 ns``) and passes with it.

SRAM accesses
-------------

A scratch bench that reads the SRAM pins counted every access of 188 single
RBGs. No gated SRAM clock pulsed without ``ce``. Some enabled reads are not
used, as the phase table gives them: the copy reads all 24 words of each
user and keeps those that hold a union beam (88 to 152 of 192 unused in
those RBGs), each padding pass reads all 64 sums, and the mapping reads all
16 slots of each user and discards those outside the mask and those of a
zero-norm user (1,024 of 2,048 at ``B = 8``). The plan lists this under
Weaknesses known; it costs power at ``B`` below 16 and shortens no phase.

Run times
---------

Simulated time of the twelve runs rose from 510 to 622 us: union from 27 to
111 us, bist_stuck from 11 to 43 us and amplitude from 30 to 36 us. The
Verilator time of all twelve was 30.6 s in run s06 and 42 s in one of
these runs, made while other simulations shared the machine; the sign-off
tool notes a total over 40 s, since its gate-level and mutation runs repeat
them.

CI
--

CI run c11 (commit 18764c5) showed that the failing run cannot stay in the
function checks as they were: with one run failing on the RTL, coverage and
the mutation check stop with an error at both levels, since each needs every
run to pass with no mutant. CI therefore runs those checks on the ECO's
configuration (the patched RTL) and the partition's bench with the patched
top around it, and runs release 1.1's top bench on its own, where the miss
is listed.

What the new runs add to CI's time, from run c10 (release 1.1's record)
to run c12 (commit fc69e1f), both alone on the machine:

.. list-table::
   :header-rows: 1

   * - step
     - c10
     - c12
   * - partition bench and coverage
     - 101 and 100 s
     - 105 and 113 s
   * - top bench and coverage (the ECO's in c12)
     - 100 and 107 s
     - 106 and 111 s
   * - partition mutation check
     - 666 s
     - 758 s
   * - top mutation check (the ECO's in c12)
     - 1,027 s
     - 850 s
   * - release 1.1's top bench, a step of its own
     - 
     - 48 s
   * - all of CI
     - 1,032 s
     - 855 s

The mutation check of the top ran faster, since the new checks end the
runs of the mutants that they catch early. Run c13 took 1,079 s while run
s07 shared the machine.

In CI run c13 (commit f1618c5) the sign-off tool's mutation check, on the
same draw as before, caught all four: the partition's checks stood at 28
of 30 and 18 of 20 (16 of 20 in release 1.1), and the ECO's top at 29 of 30
and 20 of 20 (18 of 20). Coverage rose to 98.0% of lines and 95.6% of
branches at the partition and 98.4% and 95.2% at the top.

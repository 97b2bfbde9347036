v03: five faults at the SRS, TAP and APB ports of release 1.3's RTL
===================================================================

Release 1.3's top broke the interface in five cases, each on legal input:
an opening beat taken as an MBIST load crossed it, a session ended a few
cycles after its engines started, a beat taken as the BIST idle timeout
fired, a clear written just before an APB reset, and the APB copies loaded
at the first ``apb_pclk`` edge of a core reset. A new testbench,
``tb/port_cases_tb.sv`` (``make precoder-port-cases``), drives each case
from the ports, one simulator run per case, and was run on the RTL of
commit 1ae03aa, then on the RTL with the ingress mend (commit 372866b),
then with the APB mend as well (commit 430bfe4). No layout was made for
these runs.

Causes and mends
----------------

Three faults came from one cause at the ingress: a decision taken while a
transferred beat was still in the port register or on its way to the skid
register, on terms that could still change.

- An opening ``(0,0)`` beat was taken on ``grant && !bist_hold`` and started
  only on ``!bist_hold`` again, two cycles later. The ingress now records
  that the beat was taken on the grant and starts it on that grant, and
  ``busy`` counts a beat in the port or skid register, so BIST waits for it.
  A ``(0,0)`` beat that breaks an open RBG waits for a grant of its own and
  no longer for BIST, which had left it unstarted through a session too.
- The partitions' ``deal_ready`` showed the BIST engines only 5 + 2c cycles
  after ``bist_start``, so a session ended just after its engines started
  left a stale grant, ``srs_ready`` rose at edge 5 or 6 instead of
  11 + 2c, and the first beat left two cycles late. The deal now holds its
  grant low for 3 + 2c cycles after each ``bist_start``.
- The idle timeout fired while a beat taken at the 1,026th edge was still in
  the port register. It now waits while a beat is in the port register or
  ``srs_ready`` is high.

The two APB faults:

- ``clear_pending`` followed the APB reset, which cleared it while it waited
  for the next handshake. It now follows the link reset, as the holding
  register does.
- ``finish`` had priority over the link reset, so the shadows could load
  ``snap_*`` within a nanosecond of its clear by the core reset; the core
  could likewise take ``hold_*`` as the link reset cleared it. The handshake
  no longer finishes in a link reset, the core takes nothing in its own
  reset, the snapshot has no reset, and the link reset clears the holding
  register only with no transfer outstanding. An assertion in ``apb_regs``
  fails a run in which the shadows load in a link reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - RTL of 1ae03aa
     - with the ingress mend
     - with both mends
   * - ``bist_open_beat``
     - fails at offsets 2 to 4
     - passes
     - passes (6 s)
   * - ``bist_end_schedule``
     - fails at offsets 32 to 38
     - passes
     - passes (12 s)
   * - ``bist_timeout_beat``
     - fails for every k tried
     - passes
     - passes (20 s)
   * - ``clear_apb_reset``
     - fails for resets 0.5 to 32 ns after the write
     - fails
     - passes (4 s)
   * - ``snapshot_core_reset``
     - fails, 5 loads in link reset
     - fails
     - passes (12 s)

Lines of the failing runs on the RTL of 1ae03aa::

   bist_open_beat: FAIL at 71864.975 ns: offset 2: BIST running with 1 of the RBG's 64 SRS beats taken and 0 weight beats out
   bist_end_schedule: FAIL at 202797.800 ns: offset 33: srs_ready rose at clk edge 6 after Update-IR, expected 5 or 13 (column 1)
   bist_end_schedule: FAIL at 369792.175 ns: offset 33: beams RBG 3 on partition 2: first weight beat at edge 3904 after its last SRS beat, expected 3903
   bist_timeout_beat: FAIL at 87942.100 ns: k 1, beat taken at edge 1026 after the last one: STATUS 0000010b, ORDER_ERRORS 63, PADDED_RBGS 1; expected order_error 0, padded 0, cfg_loaded 1, ORDER_ERRORS 0, PADDED_RBGS 0
   clear_apb_reset: FAIL at 3002.100 ns: reset 0.5 ns after the write, held 1 cycles: ORDER_ERRORS reads 00000003 905 ns after the write
   snapshot_core_reset: FAIL at 199632.100 ns: APB copies loaded at the apb_pclk edge 0.300 ns after a core reset, in link reset: STATUS 101, ORDER_ERRORS 123

The locked bench passed on each mend through the sign-off tool's design and
bench checks, with its figures and every exact schedule line unchanged.

What these runs leave open
--------------------------

- The snapshot case reads ``u_apb_regs`` inside the design, since a
  zero-delay simulation cannot show the race at the ports. At the ports it
  checks only that a read is zero or a count the block could hold.
- ``bist_end_schedule`` accepts either first rise of ``srs_ready`` (edge 5
  or 11 + 2c) at each offset and requires one switch between them as the
  offset grows, because the interface gives no edge at which a waiting
  session starts its engines after the last RBG leaves.
- ``bist_timeout_beat`` accepts a beat that joins its RBG or waits, and
  fails only on one taken and dropped.
- The port cases run on the RTL only, outside the sign-off tool's bench,
  whose files are locked, so its mutation and coverage checks do not see
  them.

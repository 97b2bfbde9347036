Othrys-PRC design review
========================

Two reviews of the specification found the cases below. Cases 1 to 11 come
from the review of the plan and 12 to 17 from the second review. Case 18
came from a failing gate-level run after RTL freeze (run t11), cases 19 and
20 from the power and hand-off work of release 1.1, and cases 21 to 27 from
the bench's extension to the interface's limits after release 1.1 (run
v01). Cases 28 to 34 come from the review of the plan for release 1.3
(power recovery, clock and ECO files). Every case has a fix in the
specification, or in an ECO, and a test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``rbg_cycles`` counted from the first deal beat includes the wait
       behind the previous RBG in the ping-pong channel buffers, 7,400 to
       8,200 cycles against the goal of 5,000.
     - serious
     - The count starts at the first read of the channel buffer.
     - workload run's figures
   * - 2
     - With one 64-bit port on each SRAM, loading takes 192 cycles, egress
       256 and substitution about 1,024. The partition's ready would drop
       in the middle of an RBG and overrun a skid buffer.
     - serious
     - The deal sends one beat in three cycles and the merge takes one in
       four, and every access is counted in the cycle budget.
     - workload run at 16 beams; a run with ``weight_ready`` toggling and
       one with it held low
   * - 3
     - The kit's SRAM model ORs writes into a word, starts as X and drives X
       in cycles without a read. The second RBG in a buffer then reads the
       OR of both, and March C- fails on every SRAM.
     - serious
     - The project's own model, which overwrites.
     - BIST on the final netlist of the partition and the block (the
       sign-off tool's gate-level runs, p18 and t11); back-to-back RBGs
       through one channel buffer
   * - 4
     - Configuration applied between RBGs finds no gap in a sustained
       carrier, or lands in the middle of an RBG.
     - serious
     - The configuration changes only between two deals and is copied for
       each channel buffer with the first beat. The interface manual gives
       the first RBG that a write reaches.
     - APB write in the middle of a carrier
   * - 5
     - Mapping runs 16 slots while substitution writes only ``B``, so beams
       of a 16-beam RBG leak into a following 12-beam one.
     - moderate
     - The valid mask zeroes the slots at and above ``B``.
     - one partition given 16 beams, then 12
   * - 6
     - Padding the union to 8 beams does not give full rank. Two identical
       users give a zero pivot, users on two beams give rank 2, and an
       all-zero user divides by zero in normalization.
     - moderate
     - The pivot floor with saturation, and zero weights with a flag for a
       zero norm.
     - those three cases
   * - 7
     - An RBG cut short or restarted leaves a partition waiting for good,
       or mixes two RBGs.
     - serious
     - The ingress pads the open RBG and drops beats until the next user 0,
       row 0.
     - malformed-input run
   * - 8
     - Scan chains that cross clock domains cannot shift.
     - serious
     - One clock domain to a chain, and the ``tap_tck`` domain left out of
       scan.
     - scan shift simulation (``LEVEL-scan-flush``); shift-mode timing
   * - 9
     - BIST requested during traffic waits for ever or overwrites RBGs in
       flight.
     - serious
     - The deal stops at an RBG boundary, and BIST waits until every dealt
       RBG has left.
     - BIST in the middle of a carrier; BIST with ``weight_ready`` held low
   * - 10
     - Flip-flops with a synchronous reset behind a closed clock gate stay X
       after reset.
     - moderate
     - Every clock gate is open during reset, and TRST clears the TAP
       without a clock.
     - four-state check after reset (``LEVEL-four-state``); core reset in
       mid-traffic; TRST pulse with ``tap_tck`` stopped
   * - 11
     - The SRAM power setting was undefined, and idle RAMs whose clock ran
       added about 36 mW.
     - minor
     - Each SRAM's clock is gated by its chip enable, and the setting adds
       ``max(0, 2.5 mW - P)`` for each active SRAM, ``P`` being its figure
       in the power report.
     - power runs p16 and p18, with each SRAM's figure in the plan's SRAM
       power section
   * - 12
     - A BIST request in the middle of an RBG hangs the block, because the
       open RBG never completes.
     - serious
     - The open RBG keeps accepting beats until it has 64, and is padded
       after 1,024 idle cycles while BIST waits (interface manual, Broken
       RBGs and TAP and memory BIST).
     - MBIST requested in the middle of an RBG
   * - 13
     - Done and fail flags synchronized apart can read done with a stale
       fail flag.
     - serious
     - The TAP side takes the flags only after the synchronized done state
       has been stable for two ``tap_tck`` cycles.
     - BIST run with a stuck bit and a read that shows done
   * - 14
     - The first RBG after a core reset can be solved with the default
       configuration before the reload arrives.
     - serious
     - ``srs_ready`` stays low until the reloaded configuration has reached
       the partitions (``STATUS.cfg_loaded``).
     - core reset with a non-default configuration
   * - 15
     - The sustained run may never hold the peak that sizes the power grid.
     - moderate
     - The SRS source pauses after RBG 7 until every partition is mapping.
     - workload run's peak window
   * - 16
     - A synchronized TRST release puts the TAP out of step with its
       controller.
     - serious
     - ``tap_trst_n`` resets the TAP directly.
     - TAP test reaching Shift-DR with TMS = 0, 1, 0, 0 right after release
   * - 17
     - An APB reset can corrupt the configuration while the core captures
       it.
     - serious
     - The holding register is not cleared by the APB reset, and its
       handshake runs on through it.
     - APB reset in mid-traffic with a non-default configuration, then the
       defaults on later RBGs
   * - 18
     - The register that carries the core reset to each column of
       partitions has no reset. From a random start it can hold 1 at the
       first ``clk`` edges while ``rst_n`` is low, so a partition leaves
       reset early and runs on random state (gate-level runs from one of
       four random starts, at both netlists).
     - serious
     - The column reset registers are cleared by ``rst_n`` directly, as the
       synchronizers are, and each partition takes its ``rst_n`` without a
       register of its own, so every partition is in reset at each ``clk``
       edge at which ``rst_n`` is low (interface manual, Resets).
     - four-state check at both levels, on RTL and netlists: every
       partition's ``rst_n`` low at each ``clk`` edge with ``rst_n`` low;
       the sign-off tool's gate-level runs from random starts
   * - 19
     - The requirements ask for clock gating throughout, but release 1.0
       gates only the SRAMs and the solver's store entries: 48 gates for
       about 11,000 flip-flops in a partition and 2 for about 13,000 at the
       top. In the peak window the partition's flip-flops draw 9.7 of
       14.9 mW of its cells.
     - moderate
     - Synthesis gates every set of three or more register bits that share
       a load enable, at both levels, with the test enable moved to
       ``test_mode`` at the scan swap; the groups left ungated are listed
       with their reasons (specification, Clock gates), and each level's
       sign-off holds a goal on its power.
     - equivalence of both levels' stitched netlists against the RTL in
       CI; scan flush, four-state check and block BIST on the final
       netlists, and the sign-off runs: run s05, which set the power goals
       at its figures, and the release run s06, which held them
   * - 20
     - The hand-off SDCs source a file of the sign-off tool's installation
       and call its procedure for the clock reference of every port
       budget, so the chip's timer stops at the first port.
     - serious
     - The hand-off writes one SDC for each mode and corner with each
       budget's reference written out as numbers (integration notes,
       Clocks).
     - the hand-off read-back in a plain timer session, seen to fail on the
       old SDC and on a budget moved by 10 ps (run h03), and passing on
       the gated layout's nine files (runs h04 and h05, the release's)
   * - 21
     - The interface gave ``RBG_CYCLES_MAX`` from the RBG's first read of its
       channel buffer, but the partition counts from the copy, and the beam
       union reads the buffer 265 to 976 cycles earlier. A bench written
       from the interface expects a larger figure.
     - moderate
     - The interface gives the count's start (the copy's first channel
       read) and end (the last merge beat), and where both fall against the
       SRS and weight beats of an RBG that enters an idle block (Schedule
       of one RBG).
     - union run: ``RBG_CYCLES_MAX`` after each of eleven RBGs, against
       the count from its last SRS beat and last weight beat
   * - 22
     - What a BIST session does when ``rst_n``, ``apb_presetn`` or
       ``tap_trst_n`` is asserted alone was unstated: whether a core reset
       ends the session, what the TAP and APB read afterwards, and when
       each port takes its first transfer.
     - moderate
     - The interface states it (Resets during a BIST session): a core reset
       stops the March run, and the session, which belongs to the TAP, runs
       again from its first element; an APB reset leaves it alone; a TAP
       reset ends it.
     - bist_stuck run: one session for each reset alone while the engines
       run, with an access on every port in the first cycle after it ends
   * - 23
     - A core reset leaves the APB copies of ``STATUS`` and the counters at
       their values from before the reset: 400 ns into a reset
       ``ORDER_ERRORS`` still reads 1, and so does the first read after the
       release, though the core's counters are cleared.
     - moderate
     - The synchronized core reset in the APB domain clears the copies, as
       an ECO of the top in release 1.2 and in the RTL from release 1.3.
     - bist_stuck run, which fails on release 1.1 and passes on release
       1.2's netlists (runs s07 and s08) and on release 1.3's RTL
   * - 24
     - No vector case had an odd union size, so the substitution's last
       group with one slot never ran.
     - minor
     - The beams case holds ``B`` = 9, 11, 13 and 15, twice each.
     - union run, on the RTL in CI and on both netlists in the sign-off's
       gate-level runs
   * - 25
     - No vector case reached a clamped ``D`` at a floor below 4, a zero
       Gram matrix at a loading of 0, or the saturation of the DFT output,
       ``L``, ``Y`` or the beam weights, so the outcome at each limit was
       neither stated nor tested.
     - moderate
     - The limits case reaches each, the generator shows that each changes
       the weights, and the interface states the outcome (Limits of the
       arithmetic).
     - amplitude run: every weight beat against the model, the clamp and
       zero-norm counters, and a ``BENCH LIMIT`` line for each limit
   * - 26
     - Three survivors of the mutation check change only the schedule (the
       union's idle wait, the substitution's pivot bypass and the LDL's
       look-ahead), and no test checked a cycle count exactly.
     - moderate
     - The interface gives the schedule of one RBG exactly for ``B`` = 8
       to 16 and the padded unions.
     - union run: the first weight beat's cycle and ``RBG_CYCLES_MAX`` of
       each RBG, seen to fail on each of the three mutants (run v01)
   * - 27
     - A survivor holds channel RAM 0's enable high outside a load, so the
       SRAM reads and is clocked in every idle cycle, which no output
       shows, while the power and IR figures count an SRAM without an
       access as unclocked.
     - minor
     - The project's SRAM model fails a run at any clock edge with
       ``ce_in`` low and at more reads of a channel or weight word since
       its last write than the phase table gives (the plan, Verification).
     - every bench run on the RTL and the netlists; the read count seen to
       fail on the mutant, the clock check on a gate held open (run v01)
   * - 28
     - A gate on a whole ``deal_stage`` or ``merge_stage``, opened by a
       valid beat, stays closed after a core reset with no traffic: the
       column reset chain never releases the partitions, ``ready`` and
       ``idle`` stay low, and BIST start, done and fail never pass.
     - serious
     - A unit gate covers only the datapath. The stages gate their beat
       registers alone, and the reset chain, ready, idle, configuration,
       BIST bits and credits stay on the free clock (the plan, Clock
       gates).
     - the four-state check after reset; every bench run, whose traffic
       follows a reset with none; the resets run (a core reset in
       mid-traffic); the bist_every runs, which start BIST with no traffic;
       on the RTL and both netlists
   * - 29
     - ``merge`` grants a partition its credits thousands of cycles before
       its egress starts, and ``deal_ingress`` recomputes ``deal_ready`` on
       ``union_done``, long after its last beat. A gate on the whole of
       either unit loses the credits or the ready, and the stream stops.
     - serious
     - The ingress gates only its word shift, the egress only its read
       data, ``merge_data`` and tags. Credits, ``busy``, ``cycles``,
       ``waiting_union``, ``deal_ready`` and the buffer state stay
       ungated.
     - workload run, review run (``weight_ready`` toggled and held low),
       union run with ``RBG_CYCLES_MAX`` exact
   * - 30
     - The union's pass runs beside another RBG's Gram, solve or mapping
       (and for the first RBG in an idle partition). A gate that follows
       the copy phase never lets it run, and the block stalls at the first
       RBG.
     - serious
     - Every gate follows its unit's own start and done events. The
       union's is open from ``load_end`` to ``union_done`` and while the
       copy's reads are in flight.
     - union run, with each RBG's first weight beat and
       ``RBG_CYCLES_MAX`` exact, and the workload run
   * - 31
     - Spare cells serve no function, break full scan and force a new
       outline and bump map on the integrator, and no step uses them.
     - moderate
     - No spare cells. A later change goes into free sites through each
       block's ECO stage, and the outlines and the bump map stay release
       1.2's while utilization at floorplan stays within its check.
     - the floorplan check (54.0% at floorplan) and the sign-off tool's
       die areas, equal to release 1.2's
   * - 32
     - The top's own cells draw 14.64 mW and the DFT streams through the
       whole peak window, so a block aim made of eight 17.0 mW partitions
       pins no saving at the top.
     - minor
     - The top's goal is set from its measured power, at or below
       14.64 mW, and the block's from eight partitions and the top.
     - power by unit at both levels, before (run w01) and after
   * - 33
     - ``srs_ingress`` pads an open RBG after a time-out while BIST waits,
       with no beat at the port. A DFT gate opened by port beats drops the
       padding beats, the RBG never completes, and BIST waits for good.
     - minor
     - The DFT's and the corner turn's gates follow ``srs_ingress``'s
       emitted valid, padding beats included.
     - malformed run (RBGs cut short and padded) and bist_traffic run (BIST
       asked for in mid-carrier)
   * - 34
     - LDL and substitution share the solver's multiply-accumulate,
       reciprocal, ``L`` store and vector store, so a gate for each leaves
       the shared datapath ungated.
     - minor
     - One gate before the solver's datapath, open over LDL and
       substitution.
     - power by unit: the solver draws 3.55 mW of the partition's
       12.03 mW in the peak window of release 1.2 (run w01) and 0.76 mW
       with its gate (run p23)

Othrys-PRC interface
====================

Othrys-PRC takes SRS channel estimates of one carrier, one 8x8 antenna panel
row a beat, and returns zero-forcing antenna weights in the same RBG order.
This manual gives what is seen at the block's ports and registers. The
arithmetic that produces the weights is in the plan (Datapath arithmetic),
and the reference model in ``model/`` computes it bit for bit.

Ports
-----

All functional ports are synchronous to ``clk`` unless the table says
otherwise. Every input reaches a flip-flop through at most one gate
(``weight_ready`` passes one multiplexer into the ``weight_valid``
flip-flop, so that a beat is never handed over twice), and every output
comes from a flip-flop. ``srs_ready``, ``weight_valid`` and ``apb_pready``
are also gated by their domain's reset, so that they fall as soon as the
reset is asserted.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - ``srs_valid``, ``srs_ready``
     - in, out
     - 1, 1
     - ``clk``
     - SRS beat handshake
   * - ``srs_data``
     - in
     - 192
     - ``clk``
     - one panel row: antenna ``n`` at ``[24n+23:24n]``, I in the upper 12
       bits and Q in the lower 12, two's complement
   * - ``srs_user``, ``srs_rbg``, ``srs_row``
     - in
     - 3, 8, 3
     - ``clk``
     - tags of the beat
   * - ``weight_valid``, ``weight_ready``
     - out, in
     - 1, 1
     - ``clk``
     - weight beat handshake
   * - ``weight_data``
     - out
     - 256
     - ``clk``
     - one panel row of weights: antenna ``n`` at ``[32n+31:32n]``, I in the
       upper 16 bits and Q in the lower 16
   * - ``weight_user``, ``weight_rbg``, ``weight_row``
     - out
     - 3, 8, 3
     - ``clk``
     - tags of the beat
   * - ``apb_pclk``, ``apb_presetn``
     - in
     - 1, 1
     - 
     - APB clock (100 MHz) and reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1, 1, 1
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - ``apb_pclk``
     - byte address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``apb_pclk``
     - read data, ready and error
   * - ``tap_tck``, ``tap_trst_n``
     - in
     - 1, 1
     - 
     - TAP clock (25 MHz) and asynchronous reset, active low
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - in, in, out
     - 1, 1, 1
     - ``tap_tck``
     - IEEE 1149.1 TAP; TMS and TDI are sampled on the rising edge and TDO
       changes on the falling edge
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - ``clk``, ``apb_pclk``
     - scan chains 0 to 15 on ``clk``, chain 16 on ``apb_pclk``

Beats and order
---------------

An RBG arrives as 64 SRS beats: users 0 to 7 in order, each as panel rows 0
to 7. Every beat of an RBG carries the same ``srs_rbg``. Weights leave in the
order in which their RBGs arrived, 64 beats an RBG, users 0 to 7 in order,
each as antenna rows 0 to 7, with the RBG's own ``weight_rbg``. The antenna in
row ``r`` and column ``n`` of the panel is antenna ``8r+n`` in both
directions.

``srs_valid``, ``srs_ready``, ``weight_valid`` and ``weight_ready`` follow the
usual valid and ready rules. A beat is transferred on a rising edge of
``clk`` at which both are high. ``weight_valid`` and the weight beat stay
unchanged until the beat is transferred. ``srs_valid`` may be dropped at any
time.

The block takes at most one SRS beat in any four consecutive cycles, the
rate at which the weights leave. ``srs_ready`` is low for at least three
cycles after each transferred beat.
It also stays low while the deal waits for a partition with a free channel
buffer, while the ingress pads a broken RBG, while a BIST session runs or
is done or waits (except for the beats that TAP and memory BIST gives), and
while the core is in reset or waits for its configuration.

Weight beats leave at most one in four cycles. With ``weight_ready`` held
high, a sustained carrier of 137 RBGs leaves within 90,000 cycles of its
first SRS beat.

Broken RBGs
~~~~~~~~~~~

The ingress expects ``(user, row)`` to count through ``(0,0)``, ``(0,1)`` to
``(7,7)``, with one ``srs_rbg`` for the whole RBG. A beat that breaks this
order is handled as follows.

.. list-table::
   :header-rows: 1

   * - state when the beat arrives
     - beat
     - outcome
   * - no RBG open
     - ``(0,0)``
     - opens an RBG with this beat's ``srs_rbg``
   * - no RBG open
     - any other
     - dropped, counted in ``ORDER_ERRORS``
   * - RBG open
     - the expected ``(user, row)`` and the RBG's ``srs_rbg``
     - accepted
   * - RBG open
     - a ``(0,0)`` beat, out of place or with another ``srs_rbg``
     - counted; the open RBG is padded, then this beat opens the next RBG
   * - RBG open
     - any other beat out of order or with another ``srs_rbg``
     - counted and dropped; the open RBG is padded

Padding completes the open RBG with beats of zero data and the expected tags,
sets ``STATUS.padded`` and counts one in ``PADDED_RBGS``. A padded RBG is
solved and sent like any other, and its weights equal the reference model's
for the padded input. While a BIST request waits and an RBG is open, the RBG
is padded in the same way 1,024 cycles after its last beat, counted also
before the request, so an RBG idle that long is padded as soon as a request
waits. When ``srs_ready`` is high in that cycle, the padding starts one
cycle later, so a beat transferred then joins the RBG. BIST then cannot wait for a source that has stopped.

An RBG that has been dealt is always completed, and no input sequence stalls
the block for good or puts one RBG's data into another's weights.

Registers
---------

The registers sit in the APB domain at byte addresses ``0x000`` to ``0x02C``.
Accesses have no wait states. An access to any other address, or a write to a
read-only register, completes with ``apb_pslverr`` high, reads zero and
changes nothing. Reserved bits read zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x50524301``
     - block identification
   * - ``0x004``
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``clear``: writing 1 clears the sticky flags of ``STATUS`` and
       every counter, ``RBG_CYCLES_MAX`` included; reads zero
   * - ``0x008``
     - ``CFG_LOADING``
     - RW
     - ``0x000100``
     - ``[23:0]`` diagonal loading added to each diagonal entry of the Gram
       matrix, in the units of the products of two SRS beam values
   * - ``0x00C``
     - ``CFG_FLOOR``
     - RW
     - ``0x0010``
     - ``[15:0]`` pivot floor ``F``; a pivot below ``F x 2^-16`` of the
       normalized Gram matrix is clamped to it. 0 acts as 1
   * - ``0x010``
     - ``STATUS``
     - RO
     - 0
     - sticky flags: bit 0 ``order_error``, bit 1 ``padded``, bit 2
       ``pivot_clamped``, bit 3 ``zero_norm``; bit 8 ``cfg_loaded`` (live:
       the core holds a configuration since its last reset)
   * - ``0x014``
     - ``ORDER_ERRORS``
     - RO
     - 0
     - ``[15:0]`` beats counted as out of order, saturating
   * - ``0x018``
     - ``PADDED_RBGS``
     - RO
     - 0
     - ``[15:0]`` RBGs padded, saturating
   * - ``0x01C``
     - ``PIVOT_CLAMPS``
     - RO
     - 0
     - ``[15:0]`` pivots clamped to the floor, saturating
   * - ``0x020``
     - ``ZERO_NORMS``
     - RO
     - 0
     - ``[15:0]`` users given zero weights because their norm was zero,
       saturating
   * - ``0x024``
     - ``RBGS_DONE``
     - RO
     - 0
     - ``[31:0]`` RBGs whose last weight beat has left a partition
   * - ``0x028``
     - ``RBG_CYCLES_MAX``
     - RO
     - 0
     - ``[15:0]`` the longest time any partition has spent on one RBG, in
       ``clk`` cycles, from the first channel read of its copy phase to its
       last merge beat (Schedule of one RBG), saturating
   * - ``0x02C``
     - ``PHASE``
     - RO
     - 0
     - ``[3p+2:3p]`` phase of partition ``p``: 0 idle, 1 copy, 2 Gram, 3
       LDL, 4 substitution, 5 normalization, 6 mapping, 7 waiting for the
       weight RAM

``STATUS``, the counters and ``PHASE`` are copies of core state, renewed
through a handshake about every 80 ns. A read returns a copy at most 400 ns
old, also while the core is in reset. A ``clear`` reaches the core within
400 ns, and an event that the core counts after that is counted again.

Configuration
~~~~~~~~~~~~~

``CFG_LOADING`` and ``CFG_FLOOR`` reach the core through a holding register
that the APB reset does not clear and that changes only while no transfer is
outstanding. The core applies a new configuration only between two RBGs of
the deal, and each partition copies it with an RBG's first beat, so every RBG
is solved with one configuration.

.. list-table::
   :header-rows: 1

   * - RBG
     - configuration it is solved with
   * - first SRS beat transferred before the write's access phase ends
     - the old value
   * - first SRS beat transferred 128 or more ``clk`` cycles after the write's
       access phase ends
     - the new value
   * - in between
     - either, the same for every user of the RBG

Limits of the arithmetic
------------------------

The arithmetic of the plan (Datapath arithmetic) holds at its limits too, so
the weights equal the reference model's for every input, whatever limit an
RBG reaches.

Pivot floor
~~~~~~~~~~~

The floor is ``F = max(CFG_FLOOR, 1)``. A pivot of the LDL factorization
below ``F x 2^-16`` of the normalized Gram matrix is replaced by
``F x 2^-16`` (``F x 2^14`` in Q30), and the solve goes on with the
replaced value. Each replaced pivot counts one in ``PIVOT_CLAMPS`` and sets
``STATUS.pivot_clamped``, so one RBG can count up to 8. A pivot that equals
the floor is neither replaced nor counted.

Saturated values
~~~~~~~~~~~~~~~~

Five values can reach the limit of their format. Each is then held at the
nearest value that the format holds, and the solve goes on with it. No flag
or counter reports a saturation.

.. list-table::
   :header-rows: 1

   * - value
     - held within
     - reached only by
   * - beam value of either DFT pass
     - -2,048 to 2,047
     - a coherent input near full scale, on a beam off the axes (odd ``kx``
       or ``ky``), and by one LSB upwards on the other beams except
       ``kx = 0`` in the row pass and ``ky = 0`` in the column pass
   * - ``N`` of the LDL factorization (a column's sums before the division
       by its pivot)
     - 32 bits
     - nearly dependent users with ``CFG_LOADING`` 0
   * - ``L`` of the LDL factorization
     - -128 to 128 - 2^-16
     - nearly dependent users with ``F`` below 4, or ``CFG_LOADING`` 0 at
       any ``F``
   * - ``Z``, ``Z'`` and ``Y`` of the substitution
     - 32 bits
     - ``F`` near 1 with a pivot at the floor, or ``CFG_LOADING`` 0 at any
       ``F``
   * - normalized beam weight ``Wn``
     - -32,768 to 32,767 (Q15)
     - a user whose weight lies almost wholly in one component of one slot

All-zero RBG
~~~~~~~~~~~~

An RBG whose SRS data are all zero has a zero Gram matrix when
``CFG_LOADING`` is 0. All 8 of its pivots are then clamped and all 8 users
have zero norm, so the RBG adds 8 to ``PIVOT_CLAMPS`` and 8 to
``ZERO_NORMS`` and sets ``STATUS.pivot_clamped`` and ``STATUS.zero_norm``.
Its 64 weight beats are zero and leave in order like any others, and
``RBGS_DONE`` counts it. With a nonzero ``CFG_LOADING`` and ``F`` of at most
32,768, the same RBG clamps no pivot and counts only its 8 zero-norm users.

Schedule of one RBG
-------------------

Partitions take RBGs in strict rotation from the core reset, so the RBG
dealt ``n``-th after the reset (counting from 0, padded RBGs included) goes
to partition ``n mod 8``.
The deal bus and the merge chain have one register stage in each column, so
an RBG reaches partition ``p`` in column ``c = p/2`` (rounded down) ``c``
cycles later than partition 0, and its weights reach the port ``c`` cycles
sooner.

The figures below hold for an RBG that enters an idle block, with no earlier
RBG in flight and ``weight_ready`` held high until its last weight beat.
Cycles are counted as rising edges of ``clk``. An event's figure is the
number of edges from the edge at which the RBG's last SRS beat is
transferred to the edge of the event, and a beat's edge is the one at which
it is transferred. The figures use these terms.

.. list-table::
   :header-rows: 1

   * - term
     - value
   * - ``c``
     - column of the partition, ``p/2`` rounded down
   * - ``B``
     - beams of the RBG after padding, 8 to 16 (plan, Beam selection and
       union)
   * - ``P``
     - padding beams, ``8 - U`` when the users' strongest beams form a union
       of ``U < 8``, else 0
   * - ``A``
     - 0 when ``P = 0``, else ``297 + 69P``, the passes that sum ``S(b)``
       and pick each padding beam
   * - ``d``
     - the copy's wait for its last words, the largest ``w(sel[s]) - s``
       over the slots ``s`` (``sel`` as in the plan, Beam selection and
       union), where beam ``8kx + ky`` lies in word ``w = 3kx + j`` of a
       user's channel data, with ``j`` 0 for ``ky`` below 2, 1 for 2 to 4
       and 2 for 5 to 7; at most 21 at ``B = 8`` and 18 at ``B = 16``

``RBG_CYCLES_MAX`` counts from the first channel read of the partition's
copy phase to its last merge beat. The beam union reads the channel buffer
earlier, and those reads are not counted. At the ports the count starts and
ends as follows.

.. list-table::
   :header-rows: 1

   * - event
     - edge after the last SRS beat
   * - copy starts (``PHASE`` 1)
     - ``313 + c + A``
   * - count starts, first channel read of the copy
     - ``315 + c + A``
   * - count ends, last merge beat
     - ``315 + c + A + N``
   * - first weight beat
     - ``2,872 + 109B + 35 (B mod 2) + A + d``
   * - last weight beat
     - first weight beat ``+ 252``

The partition reports ``N = 2,803 + 109B + 35 (B mod 2) + d``, and the
count ends ``6 - c`` cycles before the last weight beat, so ``N`` is the
number of cycles from the last SRS beat to the last weight beat less
``321 + A``. An RBG that waits for the merge or for ``weight_ready`` counts
the wait as well (plan, Cycle budget).

The phases follow each other without a gap. Each lasts from the edge at
which ``PHASE`` takes its code to the edge at which the next phase takes
its own, with four mapping lanes.

.. list-table::
   :header-rows: 1

   * - phase
     - ``PHASE``
     - cycles
   * - copy
     - 1
     - ``192 + d``
   * - Gram
     - 2
     - ``36B + 42``
   * - LDL
     - 3
     - 223
   * - substitution
     - 4
     - ``130 floor(B/2) + 100 (B mod 2) + 8``
   * - normalization
     - 5
     - ``8B + 11``
   * - mapping
     - 6
     - 2,069
   * - egress, to the last merge beat
     - 0
     - 260

The count starts two cycles into the copy, so ``N`` is the sum of these
figures less 2. No phase depends on the channel values other than through
``B``, ``P`` and ``d``, nor on the partition, nor on the configuration. Clamped pivots and
zero-norm users change no figure. The table gives the figures of an
unpadded RBG with ``d = 0``, to which ``d`` is added.

.. list-table::
   :header-rows: 1

   * - ``B``
     - copy
     - Gram
     - LDL
     - substitution
     - normalization
     - mapping
     - ``N``
     - first weight beat
   * - 8
     - 192
     - 330
     - 223
     - 528
     - 75
     - 2,069
     - 3,675
     - 3,744
   * - 9
     - 192
     - 366
     - 223
     - 628
     - 83
     - 2,069
     - 3,819
     - 3,888
   * - 10
     - 192
     - 402
     - 223
     - 658
     - 91
     - 2,069
     - 3,893
     - 3,962
   * - 11
     - 192
     - 438
     - 223
     - 758
     - 99
     - 2,069
     - 4,037
     - 4,106
   * - 12
     - 192
     - 474
     - 223
     - 788
     - 107
     - 2,069
     - 4,111
     - 4,180
   * - 13
     - 192
     - 510
     - 223
     - 888
     - 115
     - 2,069
     - 4,255
     - 4,324
   * - 14
     - 192
     - 546
     - 223
     - 918
     - 123
     - 2,069
     - 4,329
     - 4,398
   * - 15
     - 192
     - 582
     - 223
     - 1,018
     - 131
     - 2,069
     - 4,473
     - 4,542
   * - 16
     - 192
     - 618
     - 223
     - 1,048
     - 139
     - 2,069
     - 4,547
     - 4,616

A padded union has ``B = 8``. Its phases and ``N`` are those of the first
row, and its copy and weights start ``A`` cycles later.

.. list-table::
   :header-rows: 1

   * - union ``U``
     - ``P``
     - ``A``
     - copy starts
     - first weight beat
   * - 8 or more
     - 0
     - 0
     - ``313 + c``
     - 3,744 at ``B = 8``
   * - 7
     - 1
     - 366
     - ``679 + c``
     - 4,110
   * - 6
     - 2
     - 435
     - ``748 + c``
     - 4,179
   * - 5
     - 3
     - 504
     - ``817 + c``
     - 4,248
   * - 4
     - 4
     - 573
     - ``886 + c``
     - 4,317
   * - 3
     - 5
     - 642
     - ``955 + c``
     - 4,386
   * - 2
     - 6
     - 711
     - ``1,024 + c``
     - 4,455

Resets
------

Each of the three domains can be reset alone.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` (core)
     - Discards every RBG in flight, clears the core's counters and flags
       (and within 400 ns their copies in ``STATUS`` and the counters),
       stops a running March C- run (Resets during a BIST session), and
       holds ``srs_ready`` and ``weight_valid`` low. After release, ``srs_ready`` rises only once
       the configuration has been reloaded from the APB domain and has
       reached every partition (``STATUS.cfg_loaded``). The APB registers
       keep their values.
   * - ``apb_presetn``
     - Returns the APB registers to their reset values. ``apb_pready`` is low
       from the assertion through the third rising ``apb_pclk`` edge after
       the release, so no transfer completes meanwhile and the first one
       completes at the fourth edge. A configuration transfer in
       flight completes with its old value. The reset values reach the core
       as a write would whose access phase ends at the assertion.
   * - ``tap_trst_n``
     - Puts the TAP into Test-Logic-Reset at once, without a clock, loads
       ``IDCODE``, and ends any BIST request. The TAP leaves reset on the
       first rising ``tap_tck`` edge after the release, with no
       synchronizer, so a controller that holds TMS high at release and
       then clocks TMS = 0, 1, 0, 0 reaches Shift-DR.

Every register on a reset's way from its port is cleared by the port itself,
without a clock, and each partition takes its ``rst_n`` as a synchronous
reset, so no domain and no partition leaves reset while its port's reset is
low, whatever state the registers started in. Release is synchronous. The table counts rising edges of the domain's clock after the
port is released, for a release that meets the first synchronizer stage's
recovery time; otherwise each release comes one edge later.

.. list-table::
   :header-rows: 1

   * - reset
     - reaches
     - released at edge
   * - ``rst_n``
     - core and port domains (``clk``)
     - 2
   * - ``rst_n``
     - configuration link (``apb_pclk``)
     - 2
   * - ``rst_n``
     - ``rst_n`` of partitions 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - 3, 4, 5 and 6
   * - ``rst_n``
     - a partition's own logic
     - with the partition's ``rst_n``
   * - ``apb_presetn``
     - APB registers (``apb_pclk``)
     - 2
   * - ``tap_trst_n``
     - TAP (``tap_tck``)
     - no register, as above

Partitions 2k and 2k + 1 sit in column k, and each column's reset register
passes the core reset one cycle further east, beside the deal bus. The
column registers are cleared by ``rst_n`` directly, as the synchronizers
are. In scan test mode the synchronizers work as in functional use, so a
reset port asserted in test mode clears its domain at once and the
release reaches the registers two clock edges later.

A transfer in the first cycle after a reset ends is handled as the table
says: on the SRS port it waits for ``srs_ready``, on APB it waits for
``apb_pready``, and on the TAP the first edge is a normal TAP clock.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads ``0001``. The block has no boundary cells, so SAMPLE/PRELOAD and EXTEST
select the bypass register.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - ``0000``
     - EXTEST
     - bypass, 1 bit
   * - ``0001``
     - IDCODE (after reset)
     - identification, 32 bits, ``0x00001001``
   * - ``0010``
     - SAMPLE/PRELOAD
     - bypass, 1 bit
   * - ``1000``
     - MBIST
     - BIST status, 34 bits
   * - ``1111`` and all others
     - BYPASS
     - bypass, 1 bit, captures 0

Data registers shift out least significant bit first. The BIST status
register holds the session state in ``[1:0]`` and one sticky fail flag for
each SRAM in ``[33:2]``: the flag of SRAM ``m`` of partition ``p`` is bit
``2+4p+m``, with ``m`` 0 and 1 for the channel RAMs, 2 for the scratch RAM and
3 for the weight RAM.

.. list-table::
   :header-rows: 1

   * - ``[1:0]``
     - state
     - meaning
   * - ``00``
     - idle
     - no request; fail flags read zero
   * - ``01``
     - waiting
     - MBIST is loaded; the deal stops at the next RBG boundary and BIST
       waits for every dealt RBG to leave
   * - ``11``
     - running
     - March C- runs on all 32 SRAMs at ``clk`` rate
   * - ``10``
     - done
     - every engine has finished; the fail flags are final

Loading MBIST by Update-IR starts a session. Loading MBIST again during a
session changes nothing. The session lasts while the
instruction register holds MBIST. Loading any other instruction, or a TAP
reset, ends it: the engines stop, the SRAMs return to the functional path,
and the deal resumes. The SRAM contents are then undefined, and no RBG is in
flight at that moment. While a session runs or is done, ``srs_ready`` is
low. While it waits, ``srs_ready`` takes no beat that would open an RBG, and
an RBG that has been opened, or whose ``(0,0)`` beat has been taken, keeps
accepting beats until it has 64, or is padded 1,024 cycles after its last
beat, as Broken RBGs gives. BIST then starts once that RBG has left.

Capture-DR loads the state and the fail flags together. The done state and
the fail flags are taken into the TAP domain only after the synchronized
done state has been stable for two ``tap_tck`` cycles, so a register that
reads done always carries the final fail flags.

March C- runs on each SRAM as ``up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
down(r1,w0) up(r0)`` with all-zero and all-one 64-bit words, about 2,600
cycles.

Resets during a BIST session
----------------------------

A BIST session belongs to the TAP, and no reset reaches the state of another
domain. Each of the three resets can therefore be asserted alone while a
session waits, runs or is done. The table gives the outcome for a session
whose engines are running. A session that waits or is done behaves in the
same way, except where the text below says otherwise.

.. list-table::
   :header-rows: 1

   * - reset
     - session
     - status through the TAP
     - registers through APB
   * - ``rst_n``
     - The March C- run stops at the first ``clk`` edge after the assertion,
       and the SRAM contents are undefined. The session is not ended,
       because the TAP still holds MBIST. Once the core has left reset and
       the block is idle, the engines run March C- again from its first
       element.
     - Idle with zero fail flags while the core is in reset, from the
       Capture-DR on the fourth rising ``tap_tck`` edge after the assertion.
       After the release the state reads waiting, running and done, and done
       carries the fail flags of the complete run.
     - ``CFG_LOADING`` and ``CFG_FLOOR`` keep their values.
       ``STATUS.cfg_loaded`` reads 0 until the configuration has been
       reloaded. ``STATUS`` and the counters are cleared as after any core
       reset (release 1.1 differs, see below).
   * - ``apb_presetn``
     - Goes on unchanged.
     - Unaffected, the state and the fail flags alike.
     - Every register returns to its reset value. ``STATUS``, the counters
       and ``PHASE`` read zero until their next renewal, at most 400 ns after
       the release, and then read the core's state again.
   * - ``tap_trst_n``
     - Ends at the assertion. The engines stop, the SRAMs return to the
       functional path and the deal resumes with the configuration that the
       core still holds.
     - The TAP is in Test-Logic-Reset with ``IDCODE`` loaded. Loading MBIST
       again starts a new session. A Capture-DR up to the third ``tap_tck``
       edge after its Update-IR reads idle with zero fail flags, and a later
       one reads the new session's state.
     - Unaffected.

With the block idle at the release of ``rst_n``, the session waits from
``clk`` edge 3 after the release, runs from edge 43 and is done from edge
2615. The waiting state therefore lasts about one ``tap_tck`` cycle, and a
controller that polls Capture-DR will usually read idle, then running. A
session that waits with RBGs in flight loses them to the core reset like any
other RBG, so it follows the same course after the release. A session that
is done when ``rst_n`` is asserted also reads idle during the reset and runs
March C- again after it.

``srs_ready`` stays low while the session lasts, however long it is done,
and rises only after the TAP loads another instruction. A session ended by
another instruction lets ``srs_ready`` rise as the ``tap_trst_n`` row gives,
counted from the ``tap_tck`` edge that leaves Update-IR. The first transfer
on each port is made at the rising edge of the port's clock given below,
counted from the release of the reset unless the table says otherwise. As in
the reset table above, each figure holds for an edge that meets the setup
or recovery time of the first synchronizer stage, and otherwise comes one
edge later.

.. list-table::
   :header-rows: 1

   * - reset
     - SRS (``clk``)
     - APB (``apb_pclk``)
     - TAP (``tap_tck``)
   * - ``rst_n``
     - Edge 5 after the ``tap_tck`` edge that leaves Update-IR of the next
       instruction. A beat offered earlier waits.
     - Edge 2 for a setup phase at edge 1. Accesses take no wait states
       during the reset either.
     - Edge 1, since the TAP is not reset.
   * - ``apb_presetn``
     - As for ``rst_n``.
     - Edge 4. ``apb_pready`` falls with the assertion and is low at edges 1
       to 3.
     - Edge 1.
   * - ``tap_trst_n``
     - ``srs_ready`` rises at edge 11 + 2c after the assertion, where c is
       the column of the partition in turn for the next RBG, so at edge 17 at
       the latest. It rises at edge 5 when the session was waiting or done.
       A beat offered at the release is transferred within two edges.
     - Edge 2 for a setup phase at edge 1.
     - Edge 1 leaves Test-Logic-Reset, as the reset table above says.

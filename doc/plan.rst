Othrys-PRC plan
===============

Othrys-PRC is the beamspace zero-forcing precoder of one carrier. A spine of
top logic turns each user's SRS estimates into beamspace with a
two-dimensional 8-point DFT, deals each RBG to one of eight identical
partitions, and merges the weights that they return in RBG order. A
partition selects each user's two strongest beams, solves zero-forcing over
the union of these beams by LDL factorization, normalizes each user's
weights and maps them back to the 64 antennas.

.. contents::
   :local:

Datapath arithmetic
-------------------

Every value is an integer, and every shift is an arithmetic shift with
rounding toward minus infinity unless rounding is stated. ``sat_n(x)``
limits ``x`` to the range of an ``n``-bit two's complement number.
``msb(x)`` is the position of the highest set bit of a positive ``x``.
Complex values are written ``(re, im)``. A complex product is formed exactly
before any shift, and each shift then applies to each component.

Rotation by multiples of 45 degrees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rot(x, m)`` turns ``x = (a, b)`` by ``m x 45`` degrees counter-clockwise
and scales it by ``2^16``, with ``C = 46341`` standing for ``2^16/sqrt(2)``:

- ``m`` even: ``v = (a << 16, b << 16)``
- ``m`` odd: ``v = ((a - b) x C, (a + b) x C)``
- then ``floor(m/2)`` quarter turns, each ``(p, q) -> (-q, p)``.

No bits are dropped, so any exact order of sums gives the same result.

Two-dimensional DFT
~~~~~~~~~~~~~~~~~~~

A row beat holds ``x[c]`` for panel columns ``c = 0..7``. The row pass gives,
for ``kx = 0..7``,
``X[kx] = sat_12((sum_c rot(x[c], (-c kx) mod 8) + 2^18) >> 19)``.
The corner turn collects ``X_r[kx]`` of rows ``r = 0..7``, and the column
pass gives
``Y[kx][ky] = sat_12((sum_r rot(X_r[kx], (-r ky) mod 8) + 2^18) >> 19)``.
Each pass divides by 8, so a plane wave of amplitude ``A`` gives one beam of
amplitude ``A``. Beam ``b = 8 kx + ky``. The deal sends one beat for each
``kx`` (``deal_row = kx``), holding beam ``ky`` at ``[24ky+23:24ky]``.

Beam selection and union
~~~~~~~~~~~~~~~~~~~~~~~~

The power of beam ``b`` of user ``u`` is ``p_u(b) = I^2 + Q^2`` (24 bits).
Each user's two strongest beams are the largest and second largest
``p_u(b)``, the lower ``b`` winning a tie. The union ``U`` of these beams has
2 to 16 members. While ``U`` has fewer than 8, the beam outside ``U`` with the
largest ``S(b) = sum_u p_u(b)`` (27 bits) is added, the lower ``b`` winning a
tie. ``B = |U|`` lies in 8 to 16. Slots ``s = 0..B-1`` hold the members of
``U`` in ascending order of ``b`` (``sel[s]``), and the valid mask is
``2^B - 1``. ``H[u][s]`` is user ``u``'s value at beam ``sel[s]``.

The selected channel is scaled for the solver by
``shH = 14 - msb(maxH)``, where ``maxH`` is the largest of ``|Re H|`` and
``|Im H|`` over ``u = 0..7`` and ``s < B``, and ``shH = 0`` when ``maxH`` is 0.

Gram matrix
~~~~~~~~~~~

For ``0 <= i <= j <= 7``,
``G[i][j] = sum_{s<B} H[i][s] conj(H[j][s])``, accumulated in 40 bits with
saturation in ascending ``s``, and ``cfg_loading`` is added to each ``G[i][i]``.
The entries fit 32 bits and are stored as ``sat_32``. ``G[j][i]`` is
``conj(G[i][j])``.

The solver works on ``G' = G x 2^n`` with ``n = 29 - msb(max_i G[i][i])``
(``n = 0`` when that maximum is 0); a negative ``n`` shifts right. ``G'``
is read as Q30, so its largest diagonal entry lies in ``[0.5, 1)``.

Reciprocal
~~~~~~~~~~

``recip(d)`` for ``d >= 1`` gives ``(r, p)`` with ``1/d ~ r x 2^(-17-p)``:

- ``p = msb(d)``; ``m`` is ``d`` shifted so that its top bit lies at bit 15
  (16 bits)
- ``i = (m >> 8) - 128`` (7 bits), ``r0 = floor(2^32 / (32768 + 256 i + 128))``
- ``t = (m x r0) >> 16``, ``e = 2^17 - t``, ``r = (r0 x e) >> 16``.

LDL factorization
~~~~~~~~~~~~~~~~~

``G' = L D L^H`` with unit lower-triangular ``L`` (Q16, 24 bits) and real
``D`` (Q30, 32 bits). The floor is ``f = max(cfg_floor, 1) << 14``. For
``j = 0..7``:

1. for ``i = j..7``: ``a = G'[i][j]``, then for ``k = 0..j-1`` in ascending
   order ``a = sat_40(a - ((L[i][k] x conj(V[j][k])) >> 16))``;
   ``N[i][j] = sat_32(a)``
2. ``D[j] = Re N[j][j]``; if ``D[j] < f`` then ``D[j] = f``, and the clamp is
   counted and flagged
3. ``(r_j, p_j) = recip(D[j])``
4. for ``i = j+1..7``: ``V[i][j] = N[i][j]`` and
   ``L[i][j] = sat_24((N[i][j] x r_j) >> (p_j + 1))``.

``V`` is ``L x D`` before rounding, so each update needs one product. The
recurrence from the last accumulate of ``D[j]`` through the reciprocal to the
first multiply by ``r_j`` takes at most 7 cycles.

Substitution
~~~~~~~~~~~~

For each slot ``s < B``, ``G' Y = H x 2^shH`` is solved in three steps,
each in 40-bit saturating accumulation and stored as ``sat_32``:

1. forward, ``i = 0..7``: ``a = H[i][s] << shH``, then for ``k < i``
   ascending ``a = sat_40(a - ((L[i][k] x Z[k]) >> 16))``; ``Z[i] = sat_32(a)``
2. scale: ``Z'[i] = sat_32((Z[i] x r_i) >> (p_i - 13))``
3. back, ``i = 7..0``: ``a = Z'[i]``, then for ``k = i+1..7`` ascending
   ``a = sat_40(a - ((conj(L[k][i]) x Y[k]) >> 16))``; ``Y[i][s] = sat_32(a)``.

The zero-forcing beam weights are ``W[s][u] = conj(Y[u][s])``. With the
smallest floor, ``|Y|`` can reach ``2^31``, so the saturation is reachable
for a matrix at the floor, and at any floor once ``L`` has saturated
(Number ranges).

Normalization
~~~~~~~~~~~~~

``k = max(0, msb(maxY) - 15)``, where ``maxY`` is the largest ``|Re Y|`` or
``|Im Y|`` over ``u`` and ``s < B`` (``k = 0`` when it is 0), and
``y = Y >> k``. For each user ``P_u = sum_{s<B} (Re y^2 + Im y^2)``. A user
with ``P_u = 0`` gets zero weights and is counted and flagged. Otherwise
``(R_u, q_u) = rsqrt(P_u)``:

- ``q = msb(P) >> 1``; ``M = P x 2^(30 - 2q)`` (a right shift when negative),
  so ``M`` lies in ``[2^30, 2^32)``
- ``i = M >> 25`` (32 to 127),
  ``R0 = floor(2^31 / sqrt((i + 0.5) x 2^25))``
- ``a = (R0 x R0) >> 15``, ``b = (M x a) >> 32``, ``c = 3 x 2^15 - b``,
  ``R = (R0 x c) >> 16``

so that ``1/sqrt(P) ~ R x 2^(-16-q)``. The normalized weight of slot ``s``
in Q15 is
``Wn[s][u] = (sat_16((Re y x R) >> (q+1)), sat_16((-Im y x R) >> (q+1)))``
for ``s < B``, and 0 for the slots outside the valid mask.

Mapping
~~~~~~~

For user ``u`` and the antenna in row ``r``, column ``c``:
``w = sat_16((sum_{s<16} rot(Wn[s][u], (-(c kx_s + r ky_s)) mod 8) + 2^18) >> 19)``
with ``kx_s = sel[s] >> 3`` and ``ky_s = sel[s] mod 8``. The rotation undoes
the DFT's phase, so that the SRS channel of the 64 antennas, multiplied by a
user's weights, gives that user and no other (within the beams left out by
the selection). The weights of one user have unit norm over the 64 antennas
in Q15, within rounding.

Partition
---------

Memories
~~~~~~~~

Each partition holds four ``ram_256x64``: channel RAMs 0 and 1, the scratch
RAM and the weight RAM. A read gives its data in the next cycle.

.. list-table::
   :header-rows: 1

   * - RAM
     - words
     - content
   * - channel
     - ``24u + 3kx + w``
     - bits ``[64w+63:64w]`` of the deal beat of user ``u``, column ``kx``
   * - channel
     - ``192 + b`` (192 to 255)
     - ``S(b)`` in ``[26:0]``, written by the union only when it pads
   * - scratch
     - ``16u + s`` (0 to 127)
     - ``H[u][s]`` in ``[23:0]`` (I upper), overwritten by
       ``Y[u][s]`` as ``{Re[31:0], Im[31:0]}`` once slot ``s`` is solved
   * - scratch
     - 128 to 163
     - ``G[i][j]`` for ``i <= j``, in row order, as ``{Re[31:0], Im[31:0]}``
   * - scratch
     - 164 to 255
     - solver working store (``L``, ``V``, ``D``, reciprocals)
   * - weight
     - ``32u + 4r + (c >> 1)``
     - antenna ``c`` even in ``[31:0]``, odd in ``[63:32]``, each
       ``{I[15:0], Q[15:0]}``

Phases
~~~~~~

Loading writes a deal beat as three words, so it takes 192 cycles and runs
beside the processing of the RBG before it. Once the last beat is in,
``beam_union`` reads the loaded buffer back, whose RAM is idle until its
copy phase: one pass of 192 reads finds each user's two strongest beams, and
only when the union has fewer than 8 beams a second pass sums ``S(b)`` into
the buffer's spare words and one pass of 64 reads picks each padding beam.
This takes 265 cycles, or 976 with six padding beams, well inside the 1,792
cycles that strict rotation leaves between two loads of one partition, and
keeps no power of a beam in registers. ``deal_ready`` stays low until the
union is done. Processing then runs these phases in turn.

.. list-table::
   :header-rows: 1

   * - phase
     - unit
     - RAM accesses at ``B = 16``
     - cycles
   * - copy
     - ``beam_union``
     - 192 channel reads, 128 scratch writes
     - about 200
   * - Gram
     - ``gram``
     - 576 scratch reads, 36 writes
     - about 620
   * - LDL
     - ``ldl`` in ``solver``
     - about 150 scratch accesses
     - about 250
   * - substitution
     - ``substitution`` in ``solver``
     - 128 reads, 128 writes of ``H`` and ``Y``
     - about 1,100
   * - normalization
     - ``normalize``
     - 128 reads
     - about 150
   * - mapping
     - ``mapping``
     - 2,048 scratch reads, 256 weight writes
     - ``ceil(8,192 / LANES)`` cycles of rotations and the lanes' pipeline,
       2,069 at four lanes
   * - egress
     - ``merge_egress``
     - 256 weight reads
     - 256 or more, beside the next RBG

Every SRAM access of one RBG, for any ``B`` and ``P`` padding beams, is
given below. The channel buffer that holds the RBG is the only one that it
touches. Some reads bring data that nothing takes: the copy reads all 24
words of each user and keeps those that hold a union beam, each padding
pass reads all 64 sums, and the mapping reads all 16 slots and counts those
outside the mask as zero. The SRAM's clock runs only in a cycle with one of
these accesses.

.. list-table::
   :header-rows: 1

   * - phase
     - channel buffer
     - scratch
     - weight
   * - loading
     - 192 writes
     - 
     - 
   * - union
     - 192 reads, and when padded ``384 + 64P`` reads and 64 writes more
     - 
     - 
   * - copy
     - 192 reads
     - 128 writes
     - 
   * - Gram
     - 
     - ``36B`` reads, 36 writes
     - 
   * - LDL
     - 
     - 120 reads, 64 writes
     - 
   * - substitution
     - 
     - ``36 + 8B`` reads, ``8B`` writes
     - 
   * - normalization
     - 
     - ``8B`` reads
     - 
   * - mapping
     - 
     - 2,048 reads
     - 256 writes
   * - egress
     - 
     - 
     - 256 reads

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered within a few microns of its pin: inputs
are captured by a flip-flop before any logic, and outputs come straight from
one. ``test_mode`` is the exception: it is static and goes straight to the
clock gates' test enables, since a scanned flip-flop there would gate clocks
during shift.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; core reset, already synchronized at the top, registered once
       more inside
   * - ``deal_valid``
     - in
     - 1
     - one deal beat; beats to one partition are at least three cycles apart
   * - ``deal_ready``
     - out
     - 1
     - high while a channel buffer is free and the ingress is idle, that is
       while the partition can take a whole RBG
   * - ``deal_data``, ``deal_user``, ``deal_rbg``, ``deal_row``
     - in
     - 192, 3, 8, 3
     - the beat: beams ``ky = 0..7`` of column ``kx = deal_row``
   * - ``merge_valid``
     - out
     - 1
     - one weight beat; beats are at least four cycles apart
   * - ``merge_ready``
     - in
     - 1
     - one credit a cycle: each cycle at which it is high allows the
       partition one more beat of its oldest unsent RBG
   * - ``merge_data``, ``merge_user``, ``merge_rbg``, ``merge_row``
     - out
     - 256, 3, 8, 3
     - the weight beat and its tags
   * - ``cfg_loading``, ``cfg_floor``
     - in
     - 24, 16
     - configuration, copied with the first beat of each RBG, one copy for
       each channel buffer
   * - ``status_phase``
     - out
     - 3
     - phase code as in the ``PHASE`` register
   * - ``status_idle``
     - out
     - 1
     - no RBG held: both channel buffers free, nothing processing, no weight
       beat unsent
   * - ``status_pivot_clamp``, ``status_zero_norm``
     - out
     - 1, 1
     - one-cycle pulse for each clamped pivot and each zero-norm user
   * - ``status_rbg_done``, ``status_rbg_cycles``
     - out
     - 1, 16
     - pulse with the last merge beat of an RBG, and that RBG's cycles from
       the first channel read of its copy phase to that beat
   * - ``bist_start``
     - in
     - 1
     - the BIST engine runs March C- once while this is high, and resets
       when it falls; the functional logic is idle meanwhile
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 4
     - engine finished; sticky fail flag of each SRAM (channel 0, channel
       1, scratch, weight)
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls, static
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains; tied low in RTL and stitched in the layout

The deal starts an RBG on a partition only while it sees that partition's
``deal_ready`` high, and then sends all 64 beats; the partition takes every
beat of an RBG that it has started. Strict rotation keeps seven RBGs between
two starts on one partition, so the registered ``deal_ready`` can never be
stale. ``cfg_*`` travel through the same register stages as the deal beats
and change only between two RBGs.

Top
---

The spine carries the data west to east: ``srs_ingress``, ``dft_row``,
``corner_turn``, ``dft_column``, ``deal`` with four ``deal_stage`` registers,
one at each partition column, then four ``merge_stage`` registers and
``merge`` with its output FIFO at the east edge. Partition ``p`` is instance
``u_partition_p`` in column ``p/2``, south for even ``p`` and north for odd
``p``.

The merge keeps a FIFO of partition numbers in deal order. It gives credits
(``merge_ready`` pulses) only to the partition at the head, at most the
free space of the output FIFO less the beats in flight, and moves to the next
partition only once the head's 64th beat has reached the output FIFO, so that
beats of two RBGs never mix on the chain.

``apb_regs`` holds the registers in the ``apb_pclk`` domain. Configuration
and ``clear`` reach the core through a holding register and a request and
acknowledge handshake (toggle, two-flop synchronizers both ways). The
holding register, a written ``clear`` that waits for the next transfer and
the handshake flip-flops in the APB domain are reset by the core reset,
synchronized to ``apb_pclk`` (the link reset), and not by ``apb_presetn``, so
an APB reset never cuts a transfer short or loses a clear. A new transfer
starts whenever none is outstanding, so the core's copy follows the
registers continuously. Status, counters and phases come back the same way
from a snapshot register in the core, which only a take of a request writes
and which has no reset. Neither side loads the other's data in a core reset:
the core takes nothing while its reset is asserted, the shadows never load
in the link reset, and the link reset clears the holding register only with
no transfer outstanding.

``tap_controller`` and the TAP registers run on ``tap_tck`` and are reset by
``tap_trst_n`` directly. ``bist_control`` runs on ``clk``. The MBIST request
crosses to ``clk`` through a ``sync_bit``. The session state (Gray coded:
idle 00, waiting 01, running 11, done 10) and the 32 fail flags cross back
through ``sync_bit`` each. The fail flags are final before the state becomes
done, and the TAP side takes the flags and the done state only after the
synchronized state has read done for two ``tap_tck`` cycles.

Clocks and resets
-----------------

``clk`` (1.25 ns), ``apb_pclk`` (10 ns) and ``tap_tck`` (40 ns) are
asynchronous to each other. ``rst_n`` and ``apb_presetn`` are asserted
asynchronously and released through ``reset_sync`` in their own domain.
Behind the synchronizer every flip-flop that scan reaches has a synchronous
reset or none, since no ASAP7 scan flop has an asynchronous reset. The
synchronizer has no test bypass, so every synchronous reset comes from a
register on its own clock and synthesis can put a gate before every
register with a reset and a load enable. In test mode the port still
clears the synchronizer asynchronously, so scan can assert each reset, and
its release takes two clock edges. Clock gates
(``clock_gate``, an ICG cell with its test enable on ``test_mode``) are open
while their domain's synchronized reset is asserted. Each SRAM's clock is
gated by its chip enable inside ``ram_256x64``.

The ``tap_tck`` domain keeps the asynchronous TRST that IEEE 1149.1 requires
and is left out of scan, with the reset synchronizers' own flip-flops.

Cycle budget
------------

Phases of one RBG
~~~~~~~~~~~~~~~~~

Each SRAM has one 64-bit port, so a phase takes at least as many cycles as
its busiest RAM has accesses. The figures below hold at ``B = 16`` with four
mapping lanes.

.. list-table::
   :header-rows: 1

   * - phase
     - SRAM accesses
     - cycles
     - basis
   * - loading
     - 192 channel writes
     - 192
     - 64 beats, one in four cycles, three words each
   * - copy
     - 192 channel reads, 128 scratch writes
     - about 200
     - one channel read a cycle
   * - Gram
     - 576 scratch reads, 36 writes
     - about 620
     - row ``i`` is held in registers, so each of the 36 entries reads 16
       words
   * - LDL
     - about 150 scratch accesses
     - about 250
     - 84 complex updates and eight reciprocal recurrences of 7 cycles
   * - substitution
     - 128 reads, 128 writes
     - about 1,100
     - 16 slots of 28 + 8 + 28 = 64 products, 1,024 in all
   * - normalization
     - 128 reads
     - about 150
     - one read a cycle
   * - mapping
     - 2,048 scratch reads, 256 weight writes
     - 2,048
     - 8 users x 64 antennas x 16 slots = 8,192 rotations over 4 lanes
   * - egress
     - 256 weight reads
     - 256
     - 64 beats, one in four cycles, four words each

Loading runs beside the processing of the RBG before it, and egress beside
the processing of the RBG after it, so a partition spends 4,368 cycles on
each RBG: 2,320 from copy to normalization and 2,048 of mapping. The next
RBG reaches mapping 2,320 cycles after the egress starts, long after the
egress ends even behind seven others, so the weight RAM is never waited for
at ``B = 16``.

``status_rbg_cycles`` counts from the first channel read of the copy phase
to the last merge beat, that is about 4,368 + 256 = 4,624 cycles when the
merge takes the RBG at once. The union's reads of the buffer come before the
copy and are not counted. The interface gives the exact schedule (Schedule
of one RBG): 4,547 cycles at ``B = 16``, plus up to 18 for the copy's wait
for its last words. The merge takes RBGs one at a time in deal order, and each
takes 256 cycles plus a switch of a few cycles (``d``, to be measured). The
partitions keep, round after round, the spacing at which the deal started
them. Were the deal to start them 192 cycles apart (one beat in three
cycles), the merge would fall behind by 64 + d cycles an RBG, and the eighth
RBG of a round would wait 7 x (64 + d) cycles and reach 5,072 + 7d, over the
goal of 5,000. The deal therefore sends one beat in four cycles, the
merge's own rate, so that the partitions start 256 cycles apart and the
eighth RBG waits only 7d: 4,624 + 7d cycles, 4,680 at ``d = 8``.

Carrier
~~~~~~~

Partitions take RBGs in strict rotation, so partition 0 takes RBGs 0, 8 to
136, 18 of the 137, and the others 17 each. The SRS port delivers an RBG in
256 cycles and the eight partitions together need 4,368 / 8 = 546, so the
partitions set the pace, and the deal holds ``srs_ready`` low while it waits
for a free channel buffer.

The carrier ends with RBG 136 on partition 0. Its last weight beat leaves
after the first RBG has been loaded (256 cycles and about 40 of DFT latency,
to be measured), 18 RBGs of processing, one egress and about 10 cycles
through the merge chain and the output FIFO:

``296 + 18 x 4,368 + 256 + 10 = 79,186`` cycles, or 99.0 us,

against the 90,000 cycles (112.5 us) of the specification. The round before
it has left over 2,000 cycles earlier, so the merge does not delay the last
RBG.

Mapping takes ``ceil(8,192 / LANES)`` cycles of rotations and the lanes'
pipeline, 2,069 at four lanes, and sets the lane count. The
eighth RBG of a round waits ``7d`` behind the merge, given here with
``d = 8``, and the carrier is ``296 + 18 x processing + 266``.

.. list-table::
   :header-rows: 1

   * - lanes
     - mapping
     - processing
     - RBG, merge free
     - RBG, eighth of a round
     - carrier
   * - 2
     - 4,096
     - 6,416
     - 6,672
     - 6,728
     - 116,050
   * - 3
     - 2,731
     - 5,051
     - 5,307
     - 5,363
     - 91,480
   * - 4
     - 2,048
     - 4,368
     - 4,624
     - 4,680
     - 79,186
   * - 5
     - 1,639
     - 3,959
     - 4,215
     - 4,271
     - 71,824
   * - 6
     - 1,366
     - 3,686
     - 3,942
     - 3,998
     - 66,910

Two lanes miss both goals: 4,096 cycles of mapping alone leave 904 for
everything else in an RBG of 5,000, against the 2,576 that copy to
normalization and egress need. Three lanes miss both as well, by about 360
and 1,500 cycles. Four is the fewest that meets both.

The lane count was to be set nearest 26,000 instances per partition. The
first syntheses of the full partition, with ``LANES`` changed in scratch
copies, gave:

.. list-table::
   :header-rows: 1

   * - lanes
     - 3
     - 4
     - 5
     - 6
   * - cells after synthesis
     - 47,961
     - 49,534
     - 50,231
     - 51,142

Each lane costs about 800 cells, so no lane count comes near 26,000: the
solver, the union and the normalization alone take some 33,000. Three
lanes would be nearest, but they miss the RBG goal, so the default is 4.

Measured at the RTL by the sustained run at ``B = 16`` with four lanes:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - union after the load (beside processing)
     - 266, or 976 with six padding beams
   * - copy
     - 199
   * - Gram
     - 617
   * - LDL
     - 222
   * - substitution
     - 1,047
   * - normalization
     - 138
   * - mapping
     - 2,069
   * - egress
     - 256 and about 3
   * - longest RBG (``FIGURE rbg_cycles``)
     - 4,641
   * - carrier (``FIGURE carrier_cycles``)
     - 78,569

LDL and substitution never run at the same time, so they share one datapath
inside ``solver``: one complex multiply-accumulate, one multiplier by the
reciprocal, one ``L`` array and one vector store, each store entry behind
its own clock gate.

Number ranges
-------------

The widths of the datapath arithmetic hold for every input, and saturation
is reachable only where the table says so. ``F`` is ``max(CFG_FLOOR, 1)``.

.. list-table::
   :header-rows: 1

   * - value
     - format
     - bound
     - saturation
   * - SRS sample
     - 12-bit I and Q
     - -2,048 to 2,047
     - 
   * - DFT sum
     - 32 bits
     - 8 x 2,048 x sqrt(2) x 2^16, about 1.52 x 10^9, below 2^31
     - none
   * - beam value ``Y[kx][ky]``
     - ``sat_12``
     - up to 2,896 before the limit
     - reachable for a coherent input near full scale, on a beam off the
       axes (odd ``kx`` or ``ky``), and by one LSB upwards on the other
       beams except ``kx = 0`` in the row pass and ``ky = 0`` in the column
       pass
   * - beam power ``p_u(b)``
     - 24 bits
     - 2 x 2,048^2 = 2^23
     - none
   * - power sum ``S(b)``
     - 27 bits
     - 8 x 2^23 = 2^26
     - none
   * - scaled channel ``H << shH``
     - 16 bits
     - top bit at 14
     - none
   * - Gram entry ``G``
     - 40-bit sum, stored 32
     - 16 x 2^23 + 2^24 - 1, below 2^28
     - none
   * - ``G'``
     - Q30, 32 bits
     - diagonal in [0.5, 1); no entry exceeds the largest diagonal
     - none
   * - ``N``, ``V``, ``D``
     - Q30, 32 bits
     - below the diagonal of ``G'`` while ``L`` keeps its bound
     - reachable for ``N`` with ``CFG_LOADING`` 0 and nearly dependent
       users, at any ``F`` (``V`` copies ``N``, and ``D`` is the real part
       of its diagonal)
   * - ``L``
     - Q16, 24 bits
     - ``2^8 / sqrt(F)`` while the rounding keeps the bound
     - reachable for ``F`` below 4, and with ``CFG_LOADING`` 0 at any ``F``
   * - reciprocal ``r``
     - 18 bits
     - (2^16, 2^17]
     - 
   * - ``Z``, ``Z'``, ``Y``
     - 40-bit sum, stored 32
     - about ``2^31 / F``
     - reachable with ``F`` near 1 and a pivot at the floor, and with
       ``CFG_LOADING`` 0 at any ``F``
   * - ``y``
     - 17 bits
     - top bit at 15
     - 
   * - ``P_u``
     - 37 bits
     - 16 x 2 x 2^32 = 2^37
     - none
   * - ``R``
     - 16 bits
     - (2^15, 2^16)
     - 
   * - ``Wn``
     - Q15, ``sat_16``
     - 2^15
     - reachable: a user whose weight lies in one component of one slot
       gives 2^15, held at 32,767, which the mapping's rounding then hides;
       with small weights in its other slots the held value changes the
       antenna weights
   * - mapping sum
     - 35 bits
     - 4 x 2^15 x 2^16 = 2^33
     - none
   * - antenna weight ``w``
     - Q15, ``sat_16``
     - 2^14
     - none

The beam value is the mean of eight rotated samples, so it can reach
``2,048 x sqrt(2)`` in one component although every sample fits 12 bits.
On the other beams, four samples of 2,047 and four of -2,048 that a rotation
by a multiple of 90 degrees aligns sum to 16,380 x 2^16, which the rounding
takes to 2,048, so ``sat_12`` holds outputs 2, 4 and 6 of the row pass at
2,047, and the column pass follows the same sums.

Since ``G[i][i]`` stays below 2^28, ``msb`` of the largest diagonal is at
most 27 and ``n`` at least 2. The right shift that the arithmetic allows for
a negative ``n`` never occurs. Every later Schur complement is bounded by
its diagonal, which bounds ``N``, ``V`` and ``D``.

In exact arithmetic ``|N[i][j]|^2`` is at most ``D[j]`` times a diagonal
below 2^30 (Cauchy-Schwarz), and the pivot that divides it is at least
``f = F x 2^14``. Hence ``|L|`` is at most ``sqrt(2^30 / f) = 2^8 / sqrt(F)``,
which stays inside the 24-bit range of 128 for ``F`` of 4 or more. The
rounding of ``L`` can break that bound when ``CFG_LOADING`` is 0 and the
users are nearly dependent (a chain in which each user is the one before
plus a small part of a new beam). ``N`` and ``L`` then saturate at floors of
4 and more too, and ``Z`` and ``Y`` with them. The design equals this
arithmetic on such inputs. The substitution divides ``H << shH``, below
2^15, by pivots of at least ``F x 2^-16``, so ``|Y|`` reaches about
``2^31 / F``, as Substitution notes.

``Wn`` is ``y`` over the user's norm, so no component exceeds 2^15 in Q15.
The mapping is the inverse 8x8 DFT scaled by 1/8, which keeps the norm over
the 64 antennas. By Cauchy-Schwarz over at most 16 slots, each antenna's
weight is at most ``(1/8) x sqrt(16) x 2^15 = 2^14``, so its ``sat_16`` is
never reached.

Pivot floor and loading
~~~~~~~~~~~~~~~~~~~~~~~

``D[j]`` is the power of user ``j``'s channel that users 0 to ``j-1`` do
not explain, plus the loading, relative to the largest diagonal, which lies
in [0.5, 1). The floor ``F x 2^-16`` caps the gain that zero-forcing gives a
nearly dependent user at about ``2^16 / F``. The default ``F = 16`` puts the
floor at 2^-12 on this scale, 33 to 36 dB below the strongest user.

The loading ``CFG_LOADING`` is added to every ``G[i][i]`` in the units of
``|H|^2``. The default 256 is the power of a beam value of amplitude 16, or
42 dB below a full-scale beam component. It keeps every pivot at least
``256 x 2^n`` in Q30, and that exceeds the default floor ``16 x 2^14``
whenever the largest diagonal is below 2^20. With the defaults, a pivot is
therefore clamped only when the strongest user's diagonal reaches 2^20 and
its users are nearly dependent.

Floorplan
---------

Areas
~~~~~

The first estimate assumes an average instance of 0.166 um2: a sixth scan
flip-flops (``SDFHx1``, 0.365 um2) and the rest about 0.126 um2. The SRAM
(16.72 x 42.0 um) takes 156 standard-cell rows of 0.27 um, so it blocks
16.72 x 42.12 = 704 um2 of rows.

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - block
   * - instances
     - 26,000 and 4 SRAMs
     - 18,000 of the top's own, 8 partitions
   * - cell area
     - 4,316 um2
     - 2,988 um2
   * - rows at 54%
     - 7,993 um2
     - 5,533 um2
   * - SRAMs
     - 2,817 um2
     - 
   * - core, first estimate
     - 10,810 um2, near 104 x 104 um
     - 454 x 256 um = 116,224 um2
   * - instances, first full synthesis
     - 50,921 and 4 SRAMs
     - 40,381 of the top's own
   * - cell area, synthesis (SRAMs included at the partition)
     - 10,519 um2
     - 
   * - core as built at 54.0% (run p11)
     - 140.40 x 140.40 um, die 142.56 x 142.56 um
     - 608.69 x 336.96 um (run t07)

The partition's outline snaps to 385 rows (103.95 um) and the block's to 948
rows (255.96 um). The block's area is eight partitions (86,528 um2), the
spine (454 x 48 um, 21,792 um2), three channels of 10 x 208 um (6,240 um2)
and a 4 um margin at the west and east edges (1,664 um2). The spine's height
comes from its routing, and the top's cells fill about 14% of it.

The first synthesis replaced the estimate. The partition holds about twice
the planned instances, because the solver, the union and the normalization
alone take some 33,000 cells, so its core is 140.4 um on a side and not
104; the block grows with it. The spine keeps its planned 40.5 um
(150 rows), with 9.94 um channels, and its cells fill 34% of its rows.

SLVT cells must stay at or below 28% of the instances. After placement
they are 5.1% of the partition's cells and 0.6% of the top's own (runs p11
and t07).

Outline
~~~~~~~

The block is a rectangle with the spine along its middle, west to east.
Four partitions face it from the south (even ``p``) and four from the north
(odd ``p``), with columns ``p/2`` at x = 4, 118, 232 and 346 um and 10 um
channels between them. The partitions reach the north and south edges.

The partition's core is held at 137.538 x 137.7 um (die 139.698 x
139.86 um), so that the block's outline and bump map stay fixed. The
floorplan fails if the netlist fills that core more than two points off
54%. The clock gates of release 1.1 took 400 um2 of enable multiplexers out
of the partition's cells, which left the earlier core of 140.508 x 140.94
um 51.6% full, so the core was derived again from the gated netlist, which
fills the new one to 53.9%. The block is then 596.754 x 332.1 um (198,182
um2), with 9.774 um channels and a spine of 150 rows (40.5 um) between the
partition rows.

Inside a partition, the four SRAMs stand in a row along the edge away from
the spine, as two facing pairs (one mirrored) with their pins inward across
a 10 um gap. The SRAM pins are all on the left edge, on M4, and each input
needs room for about five hold buffers. The remaining band of about 62 x
104 um holds the logic next to the partition's pins.

Spine tracks
~~~~~~~~~~~~

Horizontal signals in the spine use M4 and M6, and vertical ones M5 and
M7. The partitions route up to M6, so the top owns M7 over them. The power
grid, fixed at floorplan and never thinned, is budgeted at 20% of the M5 to
M7 tracks (the kit's stock grid takes about 18% of M5 and of M6) and
none of M4.

.. list-table::
   :header-rows: 1

   * - layer
     - pitch
     - tracks
     - after straps
   * - M4, horizontal
     - 0.048 um
     - 1,000 in the spine's 48 um
     - 1,000
   * - M6, horizontal
     - 0.064 um
     - 750 in the spine's 48 um
     - 600
   * - M5, vertical
     - 0.048 um
     - 2,166 across a 104 um column
     - 1,733
   * - M7, vertical
     - 0.064 um
     - 1,625 across a 104 um column
     - 1,300

.. list-table::
   :header-rows: 1

   * - nets
     - direction
     - count
     - share of the tracks
   * - deal bus (beat, tags, valid and ready)
     - along the spine
     - 208
     - 
   * - configuration beside the deal
     - along the spine
     - 40
     - 
   * - merge chain (beat, tags, valid and ready)
     - along the spine
     - 272
     - 
   * - status, BIST and scan, worst cut
     - along the spine
     - about 150
     - 
   * - along the spine, total
     - horizontal
     - about 670
     - 42% of 1,600
   * - pins of one partition
     - to its spine edge
     - 557
     - 18% of 3,033
   * - pins of both partitions of a column
     - across the spine
     - 1,114
     - 37% of 3,033

A partition has 255 input and 302 output pins (``clk`` included), all on
its spine edge. On M5 at every third track (0.144 um), the 104 um edge has
722 sites. The rest of the tracks are left to the spine's own logic.

Pin plan
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - west, within the spine
     - ``srs_*``
     - 208
     - M4 at 0.096 um, about 20 um
   * - east, within the spine
     - ``weight_*``
     - 272
     - M4 at 0.096 um, about 26 um
   * - north, middle channel and above
     - ``apb_*``, ``tap_*``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 126
     - M5 and M7

The north pins reach the spine through the middle channel or on M7 over the
north partitions, which do not use M7.

Timing budgets
--------------

Boundary paths
~~~~~~~~~~~~~~

A path between a top register and a partition register gives 60% of the
period to the top and 40% to the partition. Each level's constraints charge
the full setup uncertainty, and the derates are 5% early and late on cells
and nets. The clock trees of the two ends share only the top's trunk, so
about 300 ps of each tree is not common, and its derate costs each side
about 15 ps.

.. list-table::
   :header-rows: 1

   * - item
     - top
     - partition
   * - share of 1,250 ps
     - 750 ps
     - 500 ps
   * - setup uncertainty
     - -40 ps
     - -40 ps
   * - clock derate on the tree that is not common
     - -15 ps
     - -15 ps
   * - left for data, setup included
     - 695 ps
     - 445 ps
   * - after the 5% late data derate
     - 662 ps
     - 424 ps

The partition's constraints set an input and an output delay of 750 ps on
every data port, with a minimum of 0. Its ports are registered next to their
pins, so its 424 ps holds one clock-to-output or one setup and a few microns
of wire. The SRAMs have only a typical view, and the sign-off derate on
them is 10%.

Port budgets count from the mean clock arrival at the registers, and the
sign-off clock check holds registers on port paths near that mean (for
ASAP7, within 5% of the period or 30 ps). No useful skew is given to port
registers.

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
     - left inside, less uncertainty
   * - ``srs_*``
     - 500 ps of 1,250
     - 710 ps
   * - ``weight_*``
     - 680 ps of 1,250
     - 530 ps
   * - ``apb_*``
     - 4.0 ns of 10 ns
     - 5.96 ns
   * - ``tap_tms``, ``tap_tdi``
     - 16 ns of 40 ns
     - 23.96 ns
   * - ``tap_tdo``, from the falling edge
     - 16 ns of 40 ns
     - 3.96 ns

Hold uncertainty is 10 ps, and hold is closed at SS and at FF. Hold inside
a block has been seen 4 to 6 ps worse in flat timing than in the block
alone, so the partition keeps that much more hold margin of its own.

Clock insertion
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - segment
     - target
     - limit
   * - partition ``clk`` pin to its flip-flops
     - 300 ps
     - 350 ps
   * - block ``clk`` pin to each partition's ``clk`` pin
     - about 200 ps
     - 240 ps
   * - block ``clk`` pin to any flip-flop
     - about 500 ps
     - 590 ps
   * - skew within a partition
     - 60 ps
     - 80 ps
   * - spread of the eight partition pin arrivals
     - 20 ps
     - 
   * - skew across the hierarchy
     - 100 ps
     - 100 ps

Each block builds its own tree in its clock stage (``flow/partition/clock.tcl``
and ``flow/precoder/clock.tcl``), which fixes the points that the data flow
sets and lets the tree builder balance the rest behind them. The common
stage then checks the latency, the SRAMs' clock pins and the number of
gates before any flip-flop (two at most), repairs timing and writes the
reports.

The top's trunk is placed by query before the tree is built. The ``clk``
pin stands on the north edge over the centre channel, which the stage
checks. Seven buffers (``BUFx12f``, SLVT) stand on the middle row of the
spine: the root directly below the pin at x = 298 um, a split midway
between each pair of columns (x = 149 and 448 um), and a tap at the centre
of each column (x = 74, 224, 373 and 523 um). Every load of ``clk`` goes to
the tap of its column, so that each tap drives its column's two partition
clock pins and that column's spine registers. The trunk is an H: each tap
is reached through the same cells and the same wire length. The trunk is
kept as placed, and the tree builder balances each tap's sinks behind it,
the partitions' pins by the insertion that their routed timing views give.
The top's own registers are thus balanced to the partitions' flip-flops,
about 200 + 220 = 420 ps from the block's pin.

In the partition, every unit gate (Clock gates) is placed at the centre of
the registers behind it, through any gate of the second level, and kept
there; the tree builder then balances from the clock pin to the unit gates
and behind them. The SRAM clock pins are hung on the register tree, not on
a separate macro tree. A unit gate's enable is timed to the gate's own
clock pin, which the tree reaches earlier than the registers: the solver's
gate enable needed repair after the tree was built (run p24).

The top is balanced against the routed partition's views, one corner to a
session. Clock pin slew at the typical corner is at most 60 ps.

.. list-table::
   :header-rows: 1

   * - figure, flat routed design (run s09, SS)
     - limit
     - release 1.3
     - release 1.1 and 1.2 (run s05)
   * - ``clk`` pin to any flip-flop
     - 590 ps
     - 419.8 ps
     - 446.4 ps
   * - partition ``clk`` pin to its flip-flops, worst partition
     - 350 ps
     - 217.4 ps
     - 209.2 ps
   * - skew within a partition, worst partition
     - 80 ps
     - 30.6 ps
     - 19.5 ps
   * - skew across the hierarchy
     - 100 ps
     - 42.3 ps
     - 55.3 ps
   * - spread of the eight partition pin arrivals, from the top's flow
     - 
     - 4.5 ps
     - 22 ps

At TT and FF the flat figures of release 1.3 are 324.8 and 274.3 ps to any
flip-flop, 163.0 and 133.5 ps from a partition's pin, 23.2 and 21.4 ps of
skew within a partition and 41.1 and 41.5 ps across the hierarchy. The
figures are the same in the three modes, since the modes change no clock
path. The unit gates put a second gate before 4,896 of the partition's
flip-flops. Its flip-flops then span 184 to 217 ps at SS in the flat design
(30.6 ps) against 19.5 ps before, and its insertion grew by 8 ps, inside the
20 to 30 ps that the plan allowed for a unit gate. The trunk reaches the
eight partition pins within 4.5 ps at SS, against 22 ps from the tree
builder alone. The skew across the hierarchy is the spread of the spine's
gated flip-flops (377.6 to 419.8 ps at SS, against 383.2 to 408.6 ps for
the ungated ones), 42.3 ps against 55.3 ps before.

Power
-----

IR drop
~~~~~~~

Static drop must stay within 3% of 0.7 V on each rail, 21.0 mV, at 1.25
times the peak power. Drop scales with current, so that is 2.4% (16.8 mV)
at the peak power itself, split as follows.

.. list-table::
   :header-rows: 1

   * - level
     - share at peak power
     - per rail
   * - partition
     - 0.6%
     - 4.2 mV
   * - top
     - 1.8%
     - 12.6 mV
   * - block
     - 2.4%
     - 16.8 mV

The supply comes from a bump array at 50 um pitch over the whole block,
VDD and VSS alternating in both directions. Over 596.8 x 332.1 um that is
11 x 6 sites, 66 bumps, 33 a rail, centred on the die. M9 carries VDD and
VSS rails in turn, 1.6 um wide at a pitch of 6.25 um (an eighth of the bump
pitch), placed so that each 16 um bump pad covers two rails of its own net.
M8 (1.6 um at 6.25 um) and M7 (0.544 um at 5.4 um) carry the supply down to
the spine's M6 and M5 straps and to the partitions' M6 straps, which are
their supply pins. The bump map (``flow/precoder/bumps.csv``) lists each
bump with its net and the three points along its pad where it feeds each of
its two rails, 198 feed points a net. It is generated by
``scripts/bumps.py`` for the block's outline (``make bumps``), which also
writes the same points as the top's sign-off power sources, and the
floorplan stops if the map was made for another outline. Drop is judged
with these feed points alone, since a grid fed over all its top straps
shows too little.

.. list-table::
   :header-rows: 1

   * - level
     - power in the window
     - static drop at peak power
     - share
   * - partition (run s09)
     - 13.9 mW, of which the SRAMs 7.6 mW
     - 0.19% VDD (1.35 mV), 0.20% VSS (1.38 mV)
     - 0.6%
   * - top, partitions counted with their own run's power (run s09)
     - 12.3 mW of the top's own cells, 123.3 mW with the partitions
     - 0.62% VDD (4.34 mV), 0.70% VSS (4.91 mV)
     - 1.8%

The two levels' drops add to 0.90% at the peak, 1.12% at 1.25 times the
peak, against 3% (the IR report, made from the recording run s09). Release
1.2 drew 171.7 mW in the same grid, and its drops added to 1.56% at 1.25
times the peak (run s08).

The clock gates of release 1.1 took the partition's power in the window
from 22.5 to 19.6 mW and the block's from 198.4 to 171.7 mW (runs s04 and
s05). The partition's flip-flops draw 6.4 mW instead of 9.7 mW, and its
clock buffers 3.7 mW instead of 3.4 mW, since the gates add buffers of
their own. The release runs s06 and s08 (releases 1.1 and 1.2) held
goals of 19.7 and 171.8 mW.

The unit gates of release 1.3 take a partition to 13.88 mW in the window
(its cells from 12.03 to 6.24 mW) and the top's own cells from 14.64 to
12.39 mW, so the block draws 123.4 mW (runs w01 and w02, which give the
power of every unit before and after). With the port mends the top's own
cells draw 12.29 mW and the block 123.3 mW in the full sign-off run s09,
which counts each partition with its own run's 13.88 mW. Each level's
sign-off configuration holds its power to a goal at that figure (13.9 and
123.5 mW), so that a later change cannot lose the saving unseen.

SRAM power
~~~~~~~~~~

Each active SRAM counts 2.5 mW in all. The kit's Liberty gives an SRAM whose
clock toggles every cycle about 2.3 mW (1.345 pJ on each edge at 800 MHz,
2.15 mW, and 0.13 mW of leakage), and less at a lower duty. An SRAM is
active when its chip enable is asserted in the power window, and the power
setting adds ``max(0, 2.5 mW - P)`` for each active SRAM, where ``P`` is
that SRAM's figure in the power report. The setting is one figure for every
instance of the SRAM, so the sum is divided among the four instances.
Idle SRAMs have their clock gated by the chip enable and count their
leakage alone.

In the power window of partition 0 (run p16), the report gives:

.. list-table::
   :header-rows: 1

   * - SRAM
     - state in the window
     - report
     - short of 2.5 mW
   * - ``u_ram_channel_0``
     - idle (leakage)
     - 0.13 mW
     - 
   * - ``u_ram_channel_1``
     - loading the next RBG
     - 1.45 mW
     - 1.05 mW
   * - ``u_ram_scratch``
     - read by the mapping
     - 1.41 mW
     - 1.09 mW
   * - ``u_ram_weight``
     - written by the mapping
     - 1.07 mW
     - 1.43 mW

The three active SRAMs fall 3.57 mW short, so the setting adds 0.89 mW to
each of the four instances (``macro_mw`` in the partition's sign-off
configuration). The partition's SRAMs then draw 7.63 mW in the window, three
times 2.5 mW and the idle one's leakage, and the top counts each partition
with this figure. The idle SRAM carries 0.89 mW that belongs to the active
ones, which moves a little of the current between the SRAMs at the
partition's far edge.

Power window
~~~~~~~~~~~~

The peak draw is all eight partitions in mapping while the DFT streams. The
sustained run pauses the SRS source after RBG 7 until every partition
reports mapping (phase 6), then streams. Partition 7 starts 7 x 256 = 1,792
cycles after partition 0 and both map for 2,048 cycles, so all eight map
together for about 256 cycles while RBG 8 passes through the DFT. The
window holds both the mapping of all eight partitions and the DFT, and the
run fails if no such window exists.

The workload run finds the window from 6,215 to 6,509 ns and prints its
bounds as figures, which the sign-off configurations read. Three SRAMs of
each partition are active in it, 24 over the block, 60 mW at 2.5 mW each.

Test
----

Scan chains
~~~~~~~~~~~

Each partition has two scan chains on ``clk``. The top stitches 16 ``clk``
chains: chain ``k`` enters chain ``k mod 2`` of partition ``k/2`` straight
from ``scan_in[k]``, as the RTL connects it, and then runs through a share
of the spine's ``clk`` registers to ``scan_out[k]``. The shares are cut
west to east so that the 16 lengths lie within 10% of each other. Chain 16 holds the ``apb_pclk`` registers. Every
chain stays in one clock domain and shifts at 100 MHz.

The ASAP7 scan flip-flop has only an inverted output, so a chain can invert
between ``scan_in`` and ``scan_out``. No chain ends on the first stage of a
synchronizer. The partition's chains hold 5,523 flip-flops each. The top's
16 ``clk`` chains hold 6,340 to 6,341 (0.02% apart) and the ``apb_pclk``
chain 271 (run s05).

The ``tap_tck`` domain keeps its asynchronous TRST and is left out of scan,
with the reset synchronizers' own flip-flops. During scan test
``tap_trst_n`` is held low, so the TAP drives known values into the
scanned logic.

Clock gates
~~~~~~~~~~~

Every clock gate is an ICG (``ICGx2_ASAP7_75t_L``) whose test enable is
``test_mode``, so all gates are open in test mode and the scanned registers
behind them shift. A gate is also open while its domain's synchronized reset
is asserted, so that flip-flops with a synchronous reset behind it are
cleared. Gates come in three kinds:

* a unit gate in the RTL (``clock_gate`` instance ``u_unit_gate``, enable
  ``unit_clock_enable``) before the datapath registers of one unit, opened
  by the unit's own work;
* the RTL's gates before each SRAM (its chip enable), each bank of the
  corner turn and each of the solver's 44 store entries;
* a gate that synthesis puts before every other set of three or more
  register bits that share a load enable, in place of the enable's
  multiplexer. Its enable is the RTL's load condition, which holds the
  synchronous reset, so the gate is open in reset. Synthesis ties its test
  enable low, and the scan swap moves it to ``test_mode``.

A unit gate covers only the unit's datapath: pipeline stages, multipliers,
accumulators and data words. Control, handshake, credit, status and
counter registers and the column reset chain stay on the free clock, since
they must see events while the datapath is idle. Each enable is a
flip-flop output or a short function of flip-flops, because the gate's
clock pin sits earlier in the tree than the registers behind it. It is set
by the unit's start event, a cycle before the first data is taken, and
cleared once the last stage has written. The solver's and the mapping's
gates are also closed while BIST runs. A register hangs behind at most two
gates: a unit gate, and a store-entry or synthesis gate behind it.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - gate
     - open while
     - why this kind
   * - partition
     - ``beam_union``
     - RTL
     - the union's pass runs (``load_end`` to ``union_done``), and the
       copy runs until its last channel read has left the pipeline
     - its beam powers, sums, slot values and copy words (1,635 flip-flops)
       idle through most of an RBG
   * - partition
     - ``gram``
     - RTL
     - from ``gram_start`` until the diagonal shift is written
     - the multiply and accumulate pipeline runs free outside the Gram phase
   * - partition
     - ``solver``
     - RTL, one for LDL and substitution
     - from ``ldl_start`` or ``substitution_start`` until either unit's last
       write
     - the multiply-accumulate, reciprocal, scaling multiplier and both
       stores are shared by the two phases; the stores' entry gates stand
       behind it
   * - partition
     - ``normalize``
     - RTL
     - from ``normalize_start`` until the last user's result
     - its squaring and reciprocal square root pipeline works about 150
       cycles an RBG
   * - partition
     - ``mapping`` and its lanes
     - RTL
     - from ``mapping_start`` until the last weight word, never in BIST
     - the largest group after the solver
   * - partition
     - ``deal_ingress``
     - load enable
     - a beat is taken or words of it remain (the word shift only)
     - the shift already loads under one enable, which synthesis gates
   * - partition
     - ``merge_egress``
     - load enable
     - a read is in flight or read data is valid (read data, ``merge_data``
       and tags only)
     - about 20 address and tag bits were ungated; the data words had an
       enable already
   * - top
     - ``dft_row``, ``dft_column``
     - RTL, in ``dft8``
     - ``srs_ingress`` emits a beat, padding beats included, and for the
       four cycles of the pipeline after it
     - five stages without a load enable, 1,430 bits, behind one gate
   * - top
     - ``corner_turn``
     - RTL, beside the two bank gates
     - the column stage loads (206 bits)
     - the bank gates already follow each bank's writes and reads, so a gate
       before them would save nothing and put 1,536 flip-flops behind two
   * - top
     - each ``deal_stage``
     - RTL
     - its input holds a valid beat (the 209 beat bits only)
     - one gate in place of about 14 from synthesis
   * - top
     - each ``merge_stage``
     - RTL
     - its input or either partition of its column holds a valid beat
       (the 270 beat bits only)
     - the stage held its beat through a select that synthesis did not
       take as an enable

A stage's beat registers hold their beat after it has passed, so the deal
and merge stages' gates open on an input beat alone, not on a beat held in
the stage. Assertions in each gated unit, which synthesis ignores, stop a
simulation run when valid data reaches a stage behind a closed gate and
when a gate is open with no work in the unit (after the unit's done event,
or past the pipeline's drain). Four faults in the sign-off configurations
plant a gate that closes a cycle early and one held open at each level
(a Gram gate and a solver gate in the partition, the DFT gate at the top);
each turns the passing bench into a failing one.

.. list-table::
   :header-rows: 1

   * - level
     - flip-flops
     - behind a gate
     - behind two gates
     - gates
     - loading on every cycle
   * - partition, release 1.3
     - 11,051
     - 10,421 (94.3%)
     - 4,896
     - 407 (5 unit gates, 4 before SRAMs)
     - 429
   * - partition, releases 1.1 and 1.2
     - 11,046
     - 6,383 (57.8%)
     - none
     - 400
     - 4,401
   * - top without the partitions, release 1.3
     - 13,510
     - 11,612 (86.0%)
     - none
     - 293 (10 unit gates)
     - 1,794
   * - top, releases 1.1 and 1.2
     - 13,510
     - 7,151 (52.9%)
     - none
     - 305
     - 5,734

The counts are those of the final netlists, from ``scripts/clock_gates.py``,
which walks back from each flip-flop's clock pin through the clock buffers
and gates, counts the gates on the way (and fails a netlist with a flip-flop
behind more than two), and writes every ungated register group with its
kind and the counts by unit.

Release 1.3's synchronizers have no test bypass (Clocks and resets), so a
register's synchronous reset comes from a register on its own clock, and
synthesis gates the registers with a reset and a load enable that it left
ungated before: 521 of the 591 of release 1.2. The groups still ungated and
their reasons:

.. list-table::
   :header-rows: 1

   * - kind
     - partition
     - top
     - reason
   * - port registers
     - 249
     - 206
     - The partition's port registers and the top's SRS port register load
       on every cycle. A load enable would be the port's valid itself, which
       no flip-flop of the block drives, and the input budget leaves no time
       for a gate's setup at its early clock pin.
   * - beat registers outside the table of unit gates
     - none
     - 471
     - The SRS ingress's output register (258 bits with its configuration
       copy) and the deal's bus register (213) take a beat or an empty
       cycle on every cycle. Neither is in the plan's table of unit gates,
       and both are the next candidates.
   * - status, configuration and BIST paths of the deal and merge stages
     - none
     - 783
     - The stages pass configuration, BIST start, done and fail, status
       and the partitions' cycle counts on every cycle, so that the column
       reset chain and BIST work with no traffic (design review case 28).
   * - counters, control, valid and tags
     - 180
     - 252
     - The status counters (226 at the top), valid and ready flags, state
       bits, credits and the tags that travel with the units' valids. They
       must follow events while the datapath is idle.
   * - TAP and synchronizers
     - none
     - 82
     - The TAP's registers run on ``tap_tck`` with the asynchronous TRST
       (74), and the synchronizers' own flip-flops (8) are not scanned.
   * - a load enable of one or two bits
     - 201
     - 104
     - Each bit or pair loads under its own condition, too few for a gate,
       whose clock pin loads the tree as much as about five flip-flops'
       clock pins (2.27 against 0.49 fF). 34 of the top's are TAP
       registers, and the corner turn's ``fill_rows`` (16 bits under one
       enable) is left ungated by synthesis for a reason not found.

With the test enable held at 1, the flow's timer passes no clock edge
through the gate and leaves its registers untimed in shift mode. Sign-off
times them, so shift-mode timing behind the gates is judged there.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``test_mode``, ``scan_en``
     - use
   * - functional
     - 1.25 ns
     - 0, 0
     - traffic
   * - shift
     - 10 ns
     - 1, 1
     - scan load and unload
   * - BIST
     - 1.25 ns
     - 0, 0
     - March C- on all 32 SRAMs at speed

``apb_pclk`` (10 ns) and ``tap_tck`` (40 ns) run in every mode.

Verification
------------

The reference model in ``model/`` computes the datapath arithmetic bit for
bit, and its accuracy against double-precision zero-forcing is given in the
model's manual. The self-checking testbench, written from this
specification and the interface manual, compares every weight beat with the
model's vectors and checks every port rule that a bench can see. Its twelve
runs take about 36 s together at RTL.

The project's model of the SRAM fails a run at any rising edge of its clock
with ``ce_in`` low. Each SRAM's clock is gated by its enable, and the power
and IR figures count an SRAM without an access as unclocked, so an open
gate without an access is a fault even where no output shows it. The scan
flush opens every gate with ``test_mode`` and turns the check off
(``+ram_clock_free``). The model also fails a run at a read of a channel
word more than 6 times, or of a weight word more than once, since the word
was last written, which the accesses of the phase table never do, so an
enable that reads data nothing takes shows even while the clock is
correctly gated with it.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - a 137-RBG carrier at 16 beams, the peak-power window, the carrier
       and RBG figures
   * - ``union``
     - the schedule of one RBG (interface, Schedule of one RBG): eleven
       RBGs of the beams case, ``B`` = 8 with unions of 8, 5 and 2 and
       ``B`` = 9 to 16, each alone in an idle block on partitions 0 to 7
       and 0 to 2, with the cycle of the first weight beat and
       ``RBG_CYCLES_MAX`` checked exactly; then unions of 8 to 16 beams,
       the odd sizes beside even ones, with random source gaps and
       ``weight_ready``
   * - ``review``
     - the design-review cases, ``weight_ready`` held low
   * - ``amplitude``
     - RBGs from full scale down to 1/512, users of very different
       strength, an all-zero user 0; the limits case (interface, Limits of
       the arithmetic): DFT, ``L``, substitution and weight saturation,
       ``CFG_FLOOR`` 0 to 3, an all-zero RBG at a loading of 0, each
       printed as a ``BENCH LIMIT`` line once its weights match
   * - ``malformed``
     - broken RBGs, counters and sticky flags
   * - ``apb``
     - registers, errors, a configuration write in mid-carrier
   * - ``resets``
     - each reset alone in mid-traffic, an access in the first cycle after
   * - ``tap``
     - IDCODE, BYPASS, TRST release into Shift-DR, BIST from idle and
       aborted
   * - ``bist_traffic``
     - BIST asked for in mid-carrier and in the middle of an RBG
   * - ``bist_stuck``
     - one scratch SRAM with a bit stuck at 1; then a session for each of
       ``rst_n``, ``apb_presetn`` and ``tap_trst_n`` asserted alone while
       the engines run (interface, Resets during a BIST session), with an
       SRS beat, an APB read and a TAP scan in the first cycle after each
       reset ends and the stuck SRAM's flag after the restarted run
   * - ``bist_every`` (twice)
     - every SRAM with a bit stuck at 1, then at 0

Own checks
~~~~~~~~~~

The sign-off tool does not measure these targets, so the project's own
scripts do. Each was seen to fail on a bad input (a cut chain, a flop with
its scan enable tied low, a control register without a reset, partitions
moved 12 um apart, cells swapped to SLVT, a core of another size, tightened
clock limits, a missing SPEF).

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - what it does
   * - scan flush
     - ``partition-scan-flush``, ``precoder-scan-flush``
     - traces every chain of the layout netlist from ``scan_in`` to
       ``scan_out`` (through the partitions at the top) for its length and
       polarity, then shifts a random stream of the longest chain plus 128
       bits through all chains at once at zero delay, and requires each
       output to repeat its input exactly that many cycles later, with no
       unknown bit once the chain is full. The top's ``clk`` chains must lie
       within 10% of each other.
   * - four-state after reset
     - ``partition-four-state``, ``precoder-four-state``
     - holds every reset with every clock running, releases them, and
       requires every control output to stay known for 2 us, on the RTL and
       on the layout netlist, with every register starting unknown. Data
       outputs are reported only.
   * - flat timing
     - ``flat-timing``
     - links the top and the eight partitions, reads each partition's SPEF
       under its instance, and reports setup, hold, the paths across the
       partition boundaries, and the clock's insertion and skew against the
       limits, one session for each mode at SS, TT and FF.
   * - layout figures
     - ``partition-figures``, ``precoder-figures``
     - utilization (cells, taps and SRAMs over the core, fill and decap
       left out) at every partition stage, held to 54% within two points at
       the floorplan; the channels between partitions (at most 10 um); the
       SLVT share at each level and over all levels (at most 28%).

The scan flush runs at zero delay, so hold and skew in the chains are left
to the timing checks, and the ``tap_tck`` domain is not shifted. The
four-state check covers the idle state after reset with the inputs held at
0, not what traffic might leave unknown later.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

The sign-off tool's mutation check passes at both levels. On release
1.3's RTL it caught 26 of 30 mutants and 17 of 20 control mutants in the
partition, and 29 of 30 and 20 of 20 at the top (release 1.2: 28 of 30,
18 of 20, 29 of 30 and 20 of 20); the mutants are drawn afresh from each
version of the RTL. These survivors were traced through the RTL, and no
input that the specification allows makes them change a checked output. Four more, which changed only the
schedule or an SRAM's enable (the union's idle wait, the substitution's
pivot bypass, the LDL's look-ahead and channel RAM 0's enable outside a
load), are caught by the exact schedule and the SRAM model's read count
(run v01).

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - why no test sees it
   * - ``normalize``
     - user 0's zero-norm flag kept at 0 in the gain store
     - a zero-norm user's values are all zero and its gain is 0, so its
       weights are zero either way; the flag and counter come from the
       pulse
   * - ``deal_ingress``
     - ``!waiting_union`` held at 1 in the take condition
     - ``deal_ready`` is low while the union runs, so no first beat ever
       arrives then
   * - ``memory_bist``
     - the address register's reset held off
     - the address is also cleared whenever ``bist_start`` is low
   * - ``substitution``
     - ``start`` held at 1 for the slot count
     - the beam count is latched at the copy and holds until the next one,
       so the same value is reloaded
   * - ``corner_turn``
     - the bank's user and tag taken at row 1 instead of row 0
     - every row of a user carries the same tags, padding included
   * - ``mapping``
     - the silent flag of a zero-norm user held at 0 in the product stage
     - as for the normalization's flag: the user's gain is 0, so its
       weights are zero either way
   * - ``mapping``
     - a bit of the constant zero result of lanes 4 to 7 inverted
     - with the default of four lanes those results are constants that
       the serializer never selects
   * - ``corner_turn``
     - the reset term of the column stage's gate enable inverted, so the
       gate stays open outside reset
     - the registers behind the gate load only under their own select, so
       no output changes; the RTL's assertion on an open gate stops the
       simulator's workload run of the same change (checked by hand), but the
       mutation check simulates the mutated netlist, which carries no
       assertion
   * - ``substitution``
     - the condition that sets ``busy`` inverted, so the solver's gate
       stays open after the substitution
     - ``busy`` only opens the solver's gate, and the registers behind it
       ran on the free clock in release 1.2 with the same outputs, so
       cycles of an open gate change no output; the
       solver's assertion on a gate open after its done event stops the
       simulator's workload run of the same change (checked by hand), and
       the mutated netlist carries no assertion

Weaknesses known
~~~~~~~~~~~~~~~~

- The schedule is checked exactly only for an RBG that enters an idle
  block. In sustained traffic the bench checks the carrier and RBG goals,
  not each RBG's cycles.
- The SRAMs are enabled for the reads that the phase table gives, and some
  of their data is not taken: the copy reads all 24 words of each user and
  keeps those that hold a union beam, a padding pass reads all 64 sums, and
  the mapping reads all 16 slots of every user, so it discards 1,024 of its
  2,048 scratch reads at ``B = 8`` and all of a zero-norm user's. The power
  figures count them as accesses, and the peak window (``B = 16``, no
  zero-norm user) holds none from the mapping. Leaving them out needs an
  RTL change, and shortens no phase.
- The bench sees the SRAMs through the model's clock check and the exact
  schedule. It does not count each SRAM's accesses against the phase table,
  so an extra read beside another unit's access, whose data nothing takes,
  would pass.
- The done-and-fail race of the BIST status and the APB reset during a
  configuration capture are fixed by structure. A zero-delay simulation
  cannot show the race itself, so the runs check only the rules that follow.
- Of the substitution's values only ``Y`` is taken to its limit by a vector
  case. ``Z`` and ``Z'`` stay far below theirs (about 2^14 and 2^25 in the
  limits case), so their saturation is not reached.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 1ba420a. The last changes before it pack the
substitution's slot status vectors (run p17) and feed the partitions' scan
inputs from the top's scan inputs in the RTL (run t11). From the freeze on, CI also runs the sign-off
tool's coverage check at both levels.

One change followed the freeze, before any layout was handed off, and the
freeze was declared again on it, at commit 3151352. The top's gate-level runs failed from one
random start (run t11) because the register that carries the core reset to
each column had no reset, so a partition could leave reset while ``rst_n``
was low. The column reset registers are now cleared by ``rst_n`` directly,
as the synchronizers are, and each partition takes its ``rst_n`` without a
pin register (design review, case 18). A first version that cleared the
column registers from the synchronized reset, and gave each partition a
pin register with a clear, still failed from random starts (run s01),
because a register whose clear starts low sees no edge in simulation. The
change was made in the RTL rather than as an ECO patch because both levels
are rebuilt from it and signed off again in full (run s03). Every later change to
``rtl/`` is an ECO with a patch of its own.

Release 1.1 changes no RTL. Its clock gates come from synthesis and its
test enables from the scan swap, so the freeze of commit 3151352 stands.

The bench's extension after release 1.1 found one fault (run v01, design
review case 23): a core reset left the APB copies of ``STATUS`` and the
counters at their values from before it. Release 1.2 (commit 50b1935, run
s08) fixed it as an ECO of the top: a patch in ``eco/`` that make applied
to a copy of ``rtl/``, and a scripted stage that added 155 cells to
release 1.1's routed top, signed off under a configuration of its own with
a frozen start. That commit still builds release 1.2.

Release 1.3 is a new RTL version, made for power, and a new layout at both
levels. It folds the APB copies' fix into ``rtl/top/apb_regs.sv``, so
``eco/`` is empty and make no longer builds release 1.2's ECO. It adds the
unit gates and their assertions (Clock gates) and takes the test bypass out
of the reset synchronizers (Clocks and resets). The bench, its vectors and
the SRAM model are those of release 1.2, unchanged. Before its first full
sign-off, release 1.3's RTL also took five mends at the ports (the SRS
ingress's opening beat and idle timeout, the deal's grant after a BIST
start, and the APB side's pending clear and copies under a core reset),
each with a case in the port cases' testbench. The next change after
release 1.3 is either a new RTL version with a full sign-off, or a patch in
``eco/`` with its ECO through the block's ECO stage.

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
only for a matrix at the floor.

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
``w = sat_16((sum_{s<16} rot(Wn[s][u], (c kx_s + r ky_s) mod 8) + 2^18) >> 19)``
with ``kx_s = sel[s] >> 3`` and ``ky_s = sel[s] mod 8``. The weights of one
user have unit norm over the 64 antennas in Q15, within rounding.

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
beside the processing of the RBG before it. ``deal_ingress`` tracks each
user's two strongest beams and the power sums ``S(b)`` as the beats pass,
and ``beam_union`` forms the slot list once the last beat is in. Processing
then runs these phases in turn.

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
     - ``ldl``
     - about 150 scratch accesses
     - about 250
   * - substitution
     - ``substitution``
     - 128 reads, 128 writes of ``H`` and ``Y``
     - about 1,100
   * - normalization
     - ``normalize``
     - 128 reads
     - about 150
   * - mapping
     - ``mapping``
     - 2,048 scratch reads, 256 weight writes
     - 8,192 / ``LANES``
   * - egress
     - ``merge_egress``
     - 256 weight reads
     - 256 or more, beside the next RBG

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered within a few microns of its pin: inputs
are captured by a flip-flop before any logic, and outputs come straight from
one.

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
       the first read of its channel buffer to that beat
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
holding register and the handshake flip-flops in the APB domain are reset by
the core reset, synchronized to ``apb_pclk``, and not by ``apb_presetn``, so an
APB reset never cuts a transfer short. A new transfer starts whenever none is
outstanding, so the core's copy follows the registers continuously. Status,
counters and phases come back the same way from a snapshot register in the
core.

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
reset or none, since no ASAP7 scan flop has an asynchronous reset. In test
mode ``reset_sync`` passes the reset port straight through. Clock gates
(``clock_gate``, an ICG cell with its test enable on ``test_mode``) are open
while their domain's synchronized reset is asserted. Each SRAM's clock is
gated by its chip enable inside ``ram_256x64``.

The ``tap_tck`` domain keeps the asynchronous TRST that IEEE 1149.1 requires
and is left out of scan, with the reset synchronizers' own flip-flops.

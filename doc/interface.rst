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
buffer, while the ingress pads a broken RBG, while BIST waits or runs, and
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
     - ``(0,0)``, out of place or with another ``srs_rbg``
     - counted; the open RBG is padded, then this beat opens the next RBG
   * - RBG open
     - any other out-of-order beat
     - counted and dropped; the open RBG is padded

Padding completes the open RBG with beats of zero data and the expected tags,
sets ``STATUS.padded`` and counts one in ``PADDED_RBGS``. A padded RBG is
solved and sent like any other, and its weights equal the reference model's
for the padded input. While a BIST request waits and an RBG is open, an RBG
that receives no beat for 1,024 cycles is padded in the same way, so that
BIST cannot wait for a source that has stopped.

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
     - bit 0 ``clear``: writing 1 clears ``STATUS`` and every counter; reads
       zero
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
       ``clk`` cycles, from its first read of the RBG's channel buffer to its
       last merge beat
   * - ``0x02C``
     - ``PHASE``
     - RO
     - 0
     - ``[3p+2:3p]`` phase of partition ``p``: 0 idle, 1 copy, 2 Gram, 3
       LDL, 4 substitution, 5 normalization, 6 mapping, 7 waiting for the
       weight RAM

``STATUS``, the counters and ``PHASE`` are copies of core state, renewed
through a handshake about every 100 ns. A read returns a copy at most 400 ns
old. A ``clear`` reaches the core within 400 ns, and an event that the core
counts after that is counted again.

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

Resets
------

Each of the three domains can be reset alone.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` (core)
     - Discards every RBG in flight, clears the core's counters and flags,
       aborts a running BIST engine, and holds ``srs_ready`` and
       ``weight_valid`` low. After release, ``srs_ready`` rises only once
       the configuration has been reloaded from the APB domain and has
       reached every partition (``STATUS.cfg_loaded``). The APB registers
       keep their values.
   * - ``apb_presetn``
     - Returns the APB registers to their reset values. ``apb_pready`` is low
       from the assertion until two ``apb_pclk`` cycles after the release,
       so no transfer completes meanwhile. A configuration transfer in
       flight completes with its old value. The reset values then reach the
       core like any write.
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
are. In scan
test mode the synchronizers are bypassed and ``rst_n`` reaches the core
domain directly.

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

Loading MBIST by Update-IR starts a session. The session lasts while the
instruction register holds MBIST. Loading any other instruction, or a TAP
reset, ends it: the engines stop, the SRAMs return to the functional path,
and the deal resumes. The SRAM contents are then undefined, and no RBG is in
flight at that moment. While a session waits or runs, ``srs_ready`` is low.
While it waits, an RBG that has been opened keeps accepting beats until it
has 64, or is padded after 1,024 idle cycles.

Capture-DR loads the state and the fail flags together. The done state and
the fail flags are taken into the TAP domain only after the synchronized
done state has been stable for two ``tap_tck`` cycles, so a register that
reads done always carries the final fail flags.

March C- runs on each SRAM as ``up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
down(r1,w0) up(r0)`` with all-zero and all-one 64-bit words, about 2,600
cycles.

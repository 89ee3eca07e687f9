Katabatic-CIR interface
=======================

The block has a sample stream from the front end on its south edge, a CIR
stream and an interrupt towards the ranging subsystem on its north edge, and a
register ring, clocks, resets and scan on its west edge. The two streams and the
interrupt are on ``clk``. The ring is on ``ring_clk``. Everything in this
document can be observed at the ports.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - compute clock, 140 MHz
   * - ``rst_n``
     - in
     - async
     - compute domain reset, active low
   * - ``ring_clk``
     - in
     -
     - register ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring domain reset, active low
   * - ``smp_data[127:0]``
     - in
     - clk
     - four complex samples, the earliest in bits 31:0, each with I in the
       upper 16 bits and Q in the lower 16
   * - ``smp_valid``
     - in
     - clk
     - beat valid
   * - ``smp_first``
     - in
     - clk
     - marks the first beat of a packet's first symbol
   * - ``smp_last``
     - in
     - clk
     - marks the last beat of a symbol (the 127th)
   * - ``smp_ready``
     - out
     - clk
     - beat accepted when ``smp_valid`` and ``smp_ready`` are high at a rising edge
   * - ``cir_tdata[63:0]``
     - out
     - clk
     - one lag: I in bits 63:32 and Q in bits 31:0, each a 24-bit value
       sign-extended to 32 bits
   * - ``cir_tvalid``
     - out
     - clk
     - AXI4-Stream valid
   * - ``cir_tlast``
     - out
     - clk
     - marks lag 507, the last beat of a CIR
   * - ``cir_tready``
     - in
     - clk
     - AXI4-Stream ready
   * - ``irq``
     - out
     - clk
     - high while any enabled interrupt event is set
   * - ``ring_in_data[7:0]``
     - in
     - ring_clk
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - ring_clk
     - ring byte valid
   * - ``ring_out_data[7:0]``
     - out
     - ring_clk
     - ring byte to the next node
   * - ``ring_out_valid``
     - out
     - ring_clk
     - ring byte valid
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     -
     - test mode, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs

All outputs come straight from flip-flops.

Sample stream
-------------

A folded symbol is 127 beats of four samples, 508 chip samples in all. The
stream has no back-to-back guarantee: the loader raises ``smp_ready`` at most
every other cycle, and ``smp_ready`` is low while a symbol is being transformed.
``smp_ready`` never depends on the current cycle's inputs.

A packet begins with a beat that carries ``smp_first``, which must be the first
beat of a symbol. It holds the configured number of symbols (``BLOCK_COUNT``).
The loader handles framing as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``smp_last`` on the 127th beat
     - normal symbol
   * - ``smp_last`` on an earlier beat
     - symbol dropped (``SYMBOL_DROPPED``); the next beat starts a new symbol
   * - the 127th beat without ``smp_last``
     - symbol dropped; if it is the packet's last symbol, the packet ends with
       this beat and the beats after it are outside a packet; otherwise beats
       are discarded up to and including the next ``smp_last``, the beat after
       it starts a new symbol, and a beat with ``smp_first`` among them cuts
       the packet as below
   * - ``smp_first`` on any beat of an incomplete packet
     - the packet is cut (``PACKET_CUT``), its CIR is discarded, and this beat
       starts beat 0 of the new packet's first symbol
   * - a beat without ``smp_first`` outside a packet
     - discarded (``STRAY_BEAT``)

A dropped symbol counts towards ``BLOCK_COUNT``, and the delay and phase
advance for it. ``smp_first`` and ``smp_last`` on one beat make beat 0 the
symbol's early last beat, so that symbol is dropped.

Timing of a symbol: after the last beat of a symbol is accepted, ``smp_ready``
stays low until the symbol's last lag has been written into the CIR memory, and
rises in the next cycle if the packet has more symbols. After the packet's last
symbol, ``cir_tvalid`` rises in that cycle instead. The first beat of the next
packet is accepted only after the previous CIR's ``cir_tlast`` beat has been
accepted and any pending configuration has been applied. When a configuration
is pending at the end of a packet, its code setup starts at once, and
``smp_ready`` is next high exactly 3,137 cycles after the cycle in which the
``cir_tlast`` beat is accepted. Without one it is high three cycles after.

CIR stream
----------

A CIR is 508 beats, lag 0 first, on an AXI4-Stream without ``tkeep`` or
``tuser``. ``cir_tlast`` marks lag 507. ``cir_tdata`` and ``cir_tlast`` stay
stable while ``cir_tvalid`` is high and ``cir_tready`` is low, and
``cir_tvalid`` does not fall before the beat is accepted. ``cir_tready`` can be
held low for any time, and the engine then holds the next packet off. The lag
values are defined in the specification (Accumulation).

Register ring
-------------

The ring is a daisy chain of nodes, each of which forwards every byte one
``ring_clk`` cycle later. A frame is a run of bytes with ``ring_in_valid`` high,
preceded by at least one cycle with ``ring_in_valid`` low.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - header: bit 7 write (1) or read (0), bit 6 done, bits 5:0 hop count
   * - 1
     - register address
   * - 2 and on
     - data for the address, the address plus one and so on (wrapping at 255)

A node that receives a header with done clear and hop count zero owns the
frame. It forwards the header with done set, and for a read it forwards the
register contents in place of the data bytes (the bytes sent in are ignored).
For a write it stores each data byte. A header with done clear and a nonzero
hop count is forwarded with the count reduced by one. A header with done set is
forwarded unchanged, and the frame is not acted on. So the first node on the
ring is hop 0, the second hop 1, and a frame comes back round with done set
when some node took it.

A node takes a header only after an idle cycle. After ``ring_rst_n`` is
released it neither parses nor forwards anything until it has seen
``ring_in_valid`` low for one cycle, so the tail of a frame that a reset cut is
never forwarded and never parsed as a header, either by this node or by the
next one. Counting the first rising edge of ``ring_clk`` after ``ring_rst_n``
rises as edge 1, a frame whose header arrives at edge 1, 2 or 3 is dropped
whole, and from edge 4 on a header is taken if ``ring_in_valid`` was low at the
edge before it.

Register map
~~~~~~~~~~~~

Every register is 8 bits. Multi-byte fields are little-endian (lowest address
holds the least significant byte). Unlisted addresses read as zero and ignore
writes. Bits that a field does not use, and ``CTRL``, read as zero. Fields
marked cfg form the configuration, which takes effect through a commit.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Function
   * - 0x00
     - ``ID``
     - ro
     - 0xC1
   * - 0x01
     - ``CTRL``
     - wo
     - bit 0 ``COMMIT``: send the configuration to the engine
   * - 0x02
     - ``STATUS``
     - ro, w1c
     - bit 0 ``BUSY`` (a transfer is in flight), bit 1 ``WRITE_DROPPED``
       (sticky, write 1 to clear), bit 2 ``CONFIG_PENDING``, bit 3
       ``ENGINE_ACTIVE`` (a code setup runs, or a packet is in progress from
       its first beat until its ``cir_tlast`` beat is accepted), bit 4
       ``NEED_CONFIG``, bit 5 ``COMPUTE_RESET``
   * - 0x03
     - ``IRQ_STATUS``
     - ro, w1c
     - sticky events (below); writing ones sends a clear for those events
   * - 0x04
     - ``IRQ_ENABLE``
     - rw
     - one enable per event; reset 0
   * - 0x05
     - ``BLOCK_COUNT``
     - cfg
     - folded symbols per packet, 1 to 255 (0 acts as 1); reset 1
   * - 0x06
     - ``REF_EXP``
     - cfg
     - bits 5:0, the packet's reference exponent ``E_ref``; reset 0
   * - 0x07 to 0x08
     - ``AMPLITUDE``
     - cfg
     - bits 14:0, the code amplitude ``A``; reset 0x2000
   * - 0x09 to 0x0B
     - ``DELAY_START``
     - cfg
     - ``d_0``: bits 13:0 fraction, bits 22:14 whole samples (a value of 508
       or more is reduced by 508); reset 0
   * - 0x0C to 0x0E
     - ``DELAY_STEP``
     - cfg
     - ``Dd``: signed, in units of 2^-14 sample; reset 0
   * - 0x0F to 0x10
     - ``PHASE_START``
     - cfg
     - ``phi_0`` in units of 2^-16 turn; reset 0
   * - 0x11 to 0x12
     - ``PHASE_STEP``
     - cfg
     - ``Dphi`` in units of 2^-16 turn; reset 0
   * - 0x20 to 0x3F
     - ``CODE``
     - cfg
     - element ``i`` (0 to 126) in bits ``2(i mod 4) + 1 : 2(i mod 4)`` of byte
       ``0x20 + i/4``: 01 is +1, 11 is -1, 00 and 10 are 0; reset all zero
   * - 0x40 to 0x41
     - ``SAT_COUNT_FFT``
     - ro
     - saturated results in transforms and spectrum steps, saturating at
       65,535, cleared with the ``SATURATION`` event
   * - 0x42 to 0x43
     - ``SAT_COUNT_CIR``
     - ro
     - saturated CIR lags, likewise
   * - 0x44
     - ``DROP_COUNT``
     - ro
     - dropped symbols, saturating at 255, cleared with ``SYMBOL_DROPPED``
   * - 0x45
     - ``LAST_EXPONENT``
     - ro
     - bits 5:0, total exponent ``E`` of the last accumulated symbol
   * - 0x46
     - ``PACKET_COUNT``
     - ro
     - packets whose CIR was streamed, modulo 256

Interrupt events, in ``IRQ_STATUS`` and ``IRQ_ENABLE``:

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Bit
     - Event
     - Set when
   * - 0
     - ``CIR_READY``
     - a packet's CIR starts streaming
   * - 1
     - ``SYMBOL_DROPPED``
     - a symbol is dropped for its framing
   * - 2
     - ``SATURATION``
     - either saturation count increases
   * - 3
     - ``PACKET_CUT``
     - ``smp_first`` cuts an incomplete packet
   * - 4
     - ``STRAY_BEAT``
     - a beat is discarded outside a packet
   * - 5
     - ``CONFIG_APPLIED``
     - a committed configuration, or the full transfer after a compute reset,
       has been applied and its code setup is done

Read-only values other than ``BUSY``, ``WRITE_DROPPED`` and ``COMPUTE_RESET``
come from the status snapshot that the compute domain refreshes, so they lag
the engine by a few ring cycles. The snapshot is kept whole while a read frame
that the node owns passes, so every read frame returns values that the counts
had at one time.

Commit and clear
~~~~~~~~~~~~~~~~

A write of ``COMMIT`` starts a transfer of every cfg field and ``IRQ_ENABLE``,
and sets ``BUSY``. A write to ``IRQ_STATUS`` with a one in any of bits 5:0
starts a transfer that carries the clear mask and ``IRQ_ENABLE``. ``BUSY``
clears when the compute domain has acknowledged. A commit that arrives while a
code setup reads the shadow, in the setup's first 260 ``clk`` cycles, is
captured when that read ends, so ``BUSY`` lasts at most 44 ``ring_clk``
cycles. ``IRQ_ENABLE`` takes effect when its transfer is captured, and the cfg
fields when the engine next starts a packet.

Where requests meet on one register or resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a write to a cfg field, ``IRQ_ENABLE``, ``CTRL`` or ``IRQ_STATUS``
       while ``BUSY``
     - dropped, and ``WRITE_DROPPED`` is set; the transfer in flight is not
       changed
   * - a commit during a packet or a code setup
     - captured at once into the shadow, or at the end of a code setup's read
       of it, and applied after the packet's CIR has been streamed or, during
       a code setup, when that setup ends
   * - two commits before the next packet
     - the later one replaces the earlier one in the shadow
   * - a ring write during a packet
     - changes only the ring registers; the engine sees it at the next commit
   * - a clear in the same cycle as a new event of that kind
     - the event stays set, and its count restarts from the new event
   * - the CIR stream against the accumulator
     - never at once: the stream runs only between packets
   * - a new packet against an unread CIR
     - the first beat waits until ``cir_tlast`` has been accepted
   * - a commit whose capture is cut by a ring reset
     - discarded, and the active configuration stays in use; an older pending
       configuration survives only if the clk side had not yet begun to copy
       the new one into the shadow

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Compute domain
     - Ring domain
   * - ``rst_n`` alone
     - returns to reset: the engine stops, ``smp_ready``, ``cir_tvalid`` and
       ``irq`` go low, events, counts, ``LAST_EXPONENT`` and the shadow
       clear, and the active configuration is lost; after release it asks for
       a full transfer, applies it, runs the code setup and then discards
       beats until ``smp_first``
     - keeps its registers and the last whole status snapshot; shows
       ``COMPUTE_RESET``; a transfer in flight is completed after the compute
       domain returns, and the ring node answers the request for a full
       transfer with its registers as they stand
   * - ``ring_rst_n`` alone
     - keeps running with its active configuration and any pending shadow; a
       capture cut by the reset is discarded, as in the table above
     - returns to reset: registers take their reset values, ``ring_out_valid``
       goes low, and the node waits for an idle cycle; the status snapshot is
       refreshed after release

No port accepts a transfer while the logic behind it is in reset:
``smp_ready`` is low, ``cir_tvalid`` is low, and the ring node ignores its
input. After ``rst_n`` is released, ``smp_ready`` stays low until the
configuration has arrived and its code setup is done, so a beat in the first
cycle after the reset ends waits. A ring frame whose header arrives at one of
the first three edges of ``ring_clk`` after ``ring_rst_n`` rises is dropped, as
above.

``rst_n`` must stay low for at least two ``ring_clk`` cycles (100 ns). The ring
node samples the compute domain's reset on ``ring_clk``, so a shorter pulse can
reset the compute domain without ``COMPUTE_RESET`` ever showing.

Scan
----

In shift mode (``scan_en`` and ``test_mode`` high) both clocks run at 25 MHz and
``scan_in[c]`` shifts through chain ``c`` to ``scan_out[c]``. In functional mode
``scan_out`` is don't-care. The chain order is given in the integration notes.

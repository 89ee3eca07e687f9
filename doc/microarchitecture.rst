Katabatic-CIR microarchitecture
===============================

This document gives the RTL units, their interfaces and their latencies. The
functions they compute are those of the specification, and cycle numbers here
count the cycle in which a request is presented as cycle ``c``.

Hierarchy
---------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Contents
   * - ``katabatic_cir``
     - top: reset synchronizers, ``kc_engine``, ``kc_ring_node``,
       ``kc_config_sync``; ``scan_out`` tied low until scan is stitched
   * - ``kc_engine``
     - the compute domain's datapath and control: loader, sequencer, operand
       file, two butterflies, twiddle and ramp generator, accumulator, bank and
       code memories, and the transport registers between them
   * - ``kc_loader``
     - sample port, framing, bank writes of the periodic extension, peak, code
       expansion
   * - ``kc_sequencer``
     - packets, symbols, passes, group and slot schedule, bank addresses,
       twiddle angles, stage shifts and exponents, spectrum step, store pass,
       delay and phase of each symbol
   * - ``kc_opfile``
     - operand file, two halves of ``OPF_ENTRIES / 2`` entries
   * - ``kc_butterfly``
     - one butterfly on one complex multiplier, six register stages
   * - ``kc_twiddle``
     - two twiddle lanes, the ramp's phase accumulator, quarter-wave tables
   * - ``kc_accumulator``
     - lag alignment, read-modify-write of the CIR memories, CIR stream
   * - ``kc_ring_node``
     - ring parser and forwarder, registers, ring side of both handshakes
   * - ``kc_config_sync``
     - clk side of both handshakes: shadow, events, counts, ``irq``, status
       snapshot
   * - ``kc_bank_ram``, ``kc_code_ram``, ``kc_lag_ram``
     - SRAM wrappers with pin registers
   * - ``kc_clock_gate``, ``kc_sync2``, ``kc_reset_sync``
     - clock gate, two-flop synchronizer, reset synchronizer

SRAM wrappers
-------------

``kc_bank_ram`` has a write port (``wr_en``, ``wr_addr[7:0]``,
``wr_data[31:0]``) on macro port A and a read port (``rd_en``, ``rd_addr[7:0]``,
``rd_data[31:0]``) on port B. ``kc_code_ram`` (64 bits) and ``kc_lag_ram`` (48
bits) have one port: ``en``, ``we``, ``addr[7:0]``, ``wdata``, ``rdata``. A
request presented in cycle ``c`` is registered at the pins, the macro acts at
the edge that ends ``c + 1``, and read data is in the capture register in cycle
``c + 3``. A read and a write of one bank at one address in one cycle is an
error, caught by an assertion.

Operand file
------------

``kc_opfile`` has four read lanes and two groups of four write lanes. Lanes 0
and 1 feed butterfly 0 (``a``, ``b``), lanes 2 and 3 butterfly 1.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Signal
     - Function
   * - ``rd_valid``, ``rd_half``, ``rd_index[3:0][3:0]``
     - read request of the active half; ``rd_data[3:0][31:0]`` is the
       multiplexer output in the same cycle
   * - ``res_valid``, ``res_half``, ``res_index[3:0][3:0]``, ``res_data[3:0][31:0]``
     - butterfly results, written at the end of the cycle
   * - ``ld_valid``, ``ld_half``, ``ld_index[3:0][3:0]``, ``ld_data[3:0][31:0]``
     - loads from the banks, written at the end of the cycle
   * - ``scan_en``
     - test enable of the entry clock gates

Each entry has its own clock gate, enabled when a write lane addresses it. The
two groups never address one half in the same cycle. An assertion checks that
no entry is read while a write to it is still outstanding: a read marks its
entries, and a result or load write clears the mark.

Butterfly
---------

``kc_butterfly`` takes ``in_valid``, ``in_mode[1:0]`` (0 DIF, 1 DIT, 2 MUL),
``in_shift[1:0]``, ``in_a``, ``in_b`` and ``in_w`` (each 32 bits, real part in
31:16) in cycle ``t``, into its operand registers. ``out_valid``, ``out0``,
``out1`` and ``out_sat[1:0]`` are valid in cycle ``t + 6``, and ``out_peak[16:0]``
(the larger ``L1`` of the two outputs, or of ``out0`` alone in MUL mode) in
cycle ``t + 7``. In MUL mode ``out1`` is not used and ``out_sat[1]`` is zero.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - t
     - operand registers (the operand file's multiplexers run in this cycle)
   * - t + 1
     - DIF sum and difference, or bypass
   * - t + 2
     - partial products of the complex product
   * - t + 3
     - final addition and rounding of the product
   * - t + 4
     - DIT sum and difference, or bypass
   * - t + 5
     - stage shift with rounding, saturation
   * - t + 6
     - result registers drive the operand file's write lanes
   * - t + 7
     - peak register

Twiddle and ramp generator
--------------------------

``kc_twiddle`` has two lanes. For lane ``l`` an angle ``tw_angle[l][9:0]`` and
``tw_inverse`` presented in cycle ``c`` give ``tw_out[l][31:0]``, which is
``W(m)`` or ``V(m)``, in cycle ``c + 2``. The ramp has a 24-bit phase register:
``ramp_load`` with ``ramp_start[23:0]`` sets it, ``ramp_advance`` adds the
sign-extended ``ramp_step[14:0]``, both at the end of the cycle. With
``ramp_select`` high in cycle ``c``, lane 1 returns ``R`` for the phase
register's value in cycle ``c`` in cycle ``c + 2``.

Accumulator and CIR stream
--------------------------

``kc_accumulator`` owns cir0 and cir1.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Signal
     - Function
   * - ``acc_begin``, ``acc_shift[6:0]``, ``acc_delay[8:0]``, ``acc_first``
     - start of a symbol's accumulation: the signed alignment ``e``, the whole
       delay ``n`` and whether this symbol writes instead of adding
   * - ``acc_valid[1:0]``, ``acc_index[1:0][9:0]``, ``acc_data[1:0][31:0]``
     - two outputs of the last inverse stage a cycle, with their positions; only
       positions 4 to 511 are kept
   * - ``acc_busy``
     - high while an accepted lag has not yet been written
   * - ``sat_cir_add[1:0]``
     - CIR saturations this cycle
   * - ``stream_start``, ``stream_zero``
     - start the CIR stream; ``stream_zero`` sends zeros
   * - ``stream_done``
     - pulse when the ``cir_tlast`` beat is accepted
   * - ``cir_tdata``, ``cir_tvalid``, ``cir_tlast``, ``cir_tready``
     - the CIR stream ports

The last inverse pass delivers up to 16 kept lags in eight cycles, once every
32 cycles. The accumulator takes them without a stall, whichever memory they
address, and buffers them while it reads, adds and writes.

The stream's output stage is a port register with one skid entry behind it.
``cir_tready`` reaches only the port register's hold multiplexers (library
cells, so that synthesis puts no clock gate on them) and the valid, last and
skid flags beside it. The beat register and the four-entry prefetch buffer
in front of it see the skid entry's state, a register, as their ready. The
port register, the beat register and the prefetch buffer catch lags 0 to 5 as
they are written, so the first beat is valid in the cycle after the stream
starts, the reads begin at lag 6 and the stream runs at one beat a cycle while
``cir_tready`` is high.

Engine and configuration
------------------------

``kc_engine`` connects to ``kc_config_sync`` in the clk domain.

.. list-table::
   :header-rows: 1
   :widths: 38 8 54

   * - Signal
     - Dir
     - Function
   * - ``cfg_pending``
     - in
     - a committed configuration waits in the shadow
   * - ``cfg_block_count[7:0]``, ``cfg_ref_exp[5:0]``, ``cfg_amplitude[14:0]``,
       ``cfg_delay_start[22:0]``, ``cfg_delay_step[23:0]``,
       ``cfg_phase_start[15:0]``, ``cfg_phase_step[15:0]``, ``cfg_code[253:0]``
     - in
     - the shadow's fields
   * - ``cfg_take``
     - out
     - pulse: the engine has copied the shadow's fields and starts the code
       setup; ``cfg_pending`` clears
   * - ``cfg_code_busy``
     - out
     - the engine is reading amplitude and code from the shadow, so no new
       capture may overwrite it
   * - ``ev_cir_ready``, ``ev_symbol_dropped``, ``ev_packet_cut``,
       ``ev_stray_beat``, ``ev_config_applied``, ``ev_packet_streamed``
     - out
     - event pulses
   * - ``sat_fft_add[2:0]``, ``sat_cir_add[1:0]``
     - out
     - saturations this cycle
   * - ``last_exponent[5:0]``, ``engine_active``
     - out
     - status

Transport
---------

Bank read data passes one transport register between the bank's capture
register and the operand file, the butterflies and the accumulator, and
butterfly results pass one transport register on their way to the bank write
pins. With the SRAM latency this makes a load reach an operand-file entry four
cycles after its bank read request, and a last-stage result reach the macro two
cycles after the butterfly's result register.

Katabatic-CIR specification
===========================

Katabatic-CIR estimates the channel impulse response (CIR) of one UWB receive
chain. For every folded preamble symbol from the digital front end (508 complex
chip samples) it computes the circular correlation with the packet's code by
fast convolution, and adds the 508 lags into a CIR held in SRAM. After the
packet's last symbol the CIR is streamed to the ranging subsystem. The block is
one flat hard macro on IHP SG13G2, clocked at 140 MHz, and the anchor chip
places two copies of the same database.

What is seen at the ports and registers is specified in the interface document
(Katabatic-CIR interface). This document covers the algorithm, the numbers, the
memories and schedule, the clocks and resets, the floorplan and the derivation
of the main sizes and margins. The Python reference model (``model/``) follows
it bit for bit.

Processing of one folded symbol
-------------------------------

We extend the 508 samples periodically to ``x[m mod 508]`` for m = 0 to 1,023.
The circular correlation of that sequence with the code, zero-padded to 1,024,
gives true circular lags at outputs 0 to 516. We keep outputs 4 to 511, so that
the outputs next to the invalid range 517 to 1,023 are never used, and map
output ``o`` to lag ``(o - n) mod 508``, where ``n`` is the symbol's whole-sample
delay (see below).

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Step
     - Operation
     - Busy cycles
   * - Load
     - 127 beats of four samples. Each beat is written at positions m and
       m + 508, and beats 0 and 1 also at m + 1,016. The loader takes one beat
       every two cycles
     - 256
   * - Forward
     - DIF radix-2 FFT, 10 stages in passes of 4, 4 and 2 stages, result in
       bit-reversed positions
     - 2,560
   * - Spectrum
     - ``Y[k] = X[k] conj(C[k]) R[k]``, one bin per cycle in the order
       k = 512 to 1,023 and then 0 to 511
     - 1,024
   * - Inverse
     - DIT radix-2 IFFT from bit-reversed positions, 10 stages in passes of 2,
       4 and 4 stages, result in natural positions
     - 2,560
   * - Accumulate
     - The last inverse pass sends outputs 4 to 511 to the CIR accumulator
       instead of the banks
     - hidden

The busy cycles add up to 6,400. Pipeline fill and drain cost about 24 cycles
at each of the seven pass boundaries, so a symbol takes about 6,600 cycles
against the requirement of 7,400. The figure ``block_cycles`` counts from the
first accepted beat of a symbol to the cycle in which its last lag is written
into the CIR memory. The testbench measures it at the ports, because
``smp_ready`` (or ``cir_tvalid`` after the packet's last symbol) rises exactly
one cycle after that write.

Packets
~~~~~~~

A packet is a code setup followed by the configured number of folded symbols
(the block count). The front end marks the first beat of a packet's first
symbol with ``smp_first``. After the last symbol the CIR is streamed out, and the
engine accepts the first beat of the next packet only after the previous CIR's
last beat (``cir_tlast``) has been accepted, so the stream and the accumulator
never share the CIR memories and an unread CIR is never overwritten.

The loader counts beats, and ``smp_last`` must come with the 127th beat of a symbol.
A symbol whose ``smp_last`` is missing or early is dropped and flagged. A
dropped symbol still counts as a symbol of the packet, and the delay and phase
still advance for it, so that later symbols keep their drift compensation. The
packet's first symbol that is not dropped writes the CIR instead of adding to
it. If every symbol of a packet is dropped, the stream sends zeros.

A beat with ``smp_first`` always starts a new packet. If it arrives while a
packet is incomplete, that packet is cut: its CIR is discarded and not
streamed, and the event is flagged. After a reset of the compute domain the
loader discards beats until a beat with ``smp_first``, so every CIR holds the
symbols of one packet only.

Configuration is taken at packet boundaries. A configuration that has been
committed and captured before the engine raises ``smp_ready`` for a packet's
first beat applies to that packet, and its code setup runs first, with
``smp_ready`` low. A later commit applies to the following packet.

Code setup
~~~~~~~~~~

The preamble symbol is a length-127 ternary code in which every code element is
followed by three zero chips. The loader expands the code register into sample
``4i = c_i A`` (``A`` the configured amplitude, ``c_i`` in {-1, 0, +1}) and
zeros at samples ``4i+1`` to ``4i+3``, with Q zero, writes zeros to positions
508 to 1,023, and the forward FFT runs on it. A store pass then reads the
bit-reversed result and writes ``conj(C[k])`` in natural order to the code
spectrum memories, four bins per cycle. The code transform keeps its own
exponent ``E_c`` and peak ``B_C``. Setup takes about 3,100 cycles, and the
interface document gives the exact figure seen at the ports.

Numbers
-------

Samples are 16-bit two's complement I and Q. Between stages every value is
16-bit. The rules below are exact, and the model implements them literally.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Term
     - Definition
   * - ``rnd(x, s)``
     - round half up: ``x`` for s = 0, else ``floor((x + 2^(s-1)) / 2^s)``
   * - ``sat16(x)``, ``sat24(x)``
     - clamp to [-2^15, 2^15 - 1] or [-2^23, 2^23 - 1]
   * - ``cmul(b, w)``
     - complex product ``(br wr - bi wi, br wi + bi wr)``, exact
   * - ``p15(b, w)``
     - ``rnd(cmul(b, w), 15)`` on each component, not saturated (19 bits)
   * - ``T[j]``
     - quarter-wave table, ``floor(32767 cos(pi j / 512) + 0.5)`` for j = 0 to 256
   * - ``cosq(a)``
     - for a 10-bit angle ``a = 256 q + r``: ``T[r]``, ``-T[256-r]``, ``-T[r]``,
       ``T[256-r]`` for q = 0 to 3
   * - ``sinq(a)``
     - ``cosq((a - 256) mod 1024)``
   * - forward twiddle ``W(m)``
     - ``(cosq(m), -sinq(m))``
   * - inverse twiddle ``V(m)``
     - ``(cosq(m), sinq(m))``
   * - ``L1(z)``
     - ``|zr| + |zi|``, 17-bit unsigned
   * - ``clog2(B)``
     - the smallest L >= 0 with ``B <= 2^L``

Butterflies
~~~~~~~~~~~

Every butterfly has two inputs ``a`` and ``b``, a twiddle ``w`` and a shift
``sh`` of 0, 1 or 2. Its two outputs, and the saturation test, are:

* DIF: ``out0 = sat16(rnd(a + b, sh))``, ``out1 = sat16(rnd(p15(a - b, w), sh))``.
* DIT: ``p = p15(b, w)``, ``out0 = sat16(rnd(a + p, sh))``,
  ``out1 = sat16(rnd(a - p, sh))``.
* MUL (spectrum step): DIT with ``a`` taken as zero, so ``out0`` is the product.

The differences and products are carried at full width, and saturation happens
only after the stage shift. A result counts as one saturation when its I or Q
was clamped.

Forward stage ``s`` (0 to 9) pairs positions that differ in bit ``9 - s``. For
the pair ``(p, p + h)`` with ``h = 512 >> s`` the twiddle is ``W(j 2^s)`` with
``j = p mod h``; ``out0`` goes to ``p`` and ``out1`` to ``p + h``. Inverse stage
``s`` pairs positions that differ in bit ``s``. For the pair ``(p, p + h)`` with
``h = 1 << s`` the twiddle is ``V(j 2^(9-s))`` with ``j = p mod h``.

Block exponent
~~~~~~~~~~~~~~

Each pass of ``S`` stages decides its shifts up front from ``B``, the largest
``L1`` of its inputs: ``H = max(0, clog2(B) + S - 15)``, which is at most
``S + 1``. If ``H <= S``, stages 0 to ``H - 1`` shift by 1 and the others by 0.
If ``H = S + 1``, stage 0 shifts by 2 and the others by 1. Because a stage can at
most double any component's bound (``|a + b w| <= 2 max|z|`` whatever the
twiddle, and ``|z| <= L1(z)``), a pass's outputs then stay within 2^15.
Saturation can only clip a result that reaches the bound itself, by one step
(an input of L1 exactly 2^14 reaches +2^15 at the end of a pass).

``B`` comes from the loader's peak for the first forward pass. It is measured on
the whole symbol before the transform starts, and every sample is stored
unhalved, so the symbol is scaled once as a whole. For every later pass ``B`` is
the peak ``L1`` of the outputs of the step before it (for the first inverse
pass, the spectrum step), measured on the results of its last stage. The
spectrum step uses the forward peak ``B_X`` and the code peak ``B_C``:
``H_s = max(0, clog2(B_X) + clog2(B_C) - 30)``, at most 2. It bounds
``|X conj(C)| / 2^(15 + H_s)`` by 2^15, and the ramp's magnitude is at most 1.

The exponent of a transform is the sum of its passes' ``H``. A symbol's total
exponent is ``E = E_f + E_c + E_s + E_i`` (forward, code, spectrum, inverse).

Spectrum step and drift ramp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For bin ``k`` the first multiplier forms ``P = MUL(X[k], conj(C[k]), H_s)`` and
the second ``Y[k] = MUL(P, R[k], 0)``. The ramp removes the carrier phase and a
fractional delay. The bin sequence index ``t`` runs from 0 to 1,023 over
k = 512 to 1,023 and then 0 to 511, so the signed bin index is ``t - 512``.

Symbol ``j`` of a packet has the delay ``d_j = d_0 + j Dd`` (samples, modulo
508, 14 fraction bits) and the phase ``phi_j = phi_0 + j Dphi`` (turns, 16
bits). The delay is split into the nearest whole sample ``n`` and a fraction
``f`` in [-0.5, 0.5): with ``d`` held as an integer part ``i`` in [0, 508) and a
fraction ``g`` in units of 2^-14, ``n = i`` and ``f = g`` if ``g < 2^13``, else
``n = (i + 1) mod 508`` and ``f = g - 2^14``. Only ``f`` goes to the ramp.

The phase accumulator holds 24 bits of a turn. It starts at
``theta_0 = 256 phi - 512 f`` (modulo 2^24) and adds ``f`` once per bin, so
``theta_t = 256 phi + (t - 512) f``. It closes in one cycle. The table angle is
``a_t = floor((theta_t + 2^13) / 2^14) mod 1024`` and
``R = (cosq(a_t), sinq(a_t))``. The inverse transform then gives
``y[o] = e^(i phi) r(o + f)``, and output ``o`` (4 to 511) is added to lag
``(o - n) mod 508``. A path that drifts by ``d`` is therefore returned to its
lag in symbol 0: whole samples by the CIR address, and the fraction by the
ramp, which shifts modulo 1,024 only by less than a sample.

Accumulation
~~~~~~~~~~~~

Each kept output ``v`` (16-bit I and Q) is aligned with ``e = E - E_ref``, the
packet's reference exponent being a configuration register: ``sat24(v 2^e)`` for
``e >= 0`` and ``rnd(v, min(-e, 17))`` for ``e < 0``. The first accumulated symbol
of a packet writes the aligned value, and later ones write
``sat24(old + aligned)``. A lag counts one CIR saturation when its I or Q was
clamped in either step.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 34 24 26

   * - Instances
     - Macro
     - Contents
     - Use
   * - bank0 to bank3
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1,024 complex words
     - port A writes, port B reads, both every cycle
   * - code0, code1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - conj(C[k]), two bins a word
     - written at setup, read in the spectrum step
   * - cir0, cir1
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 512 lags of 24-bit I and Q
     - read, modify and write during the last inverse pass, read by the stream

A complex word is I in bits 31:16 and Q in bits 15:0. Position ``p`` (10 bits,
five 2-bit digits ``d4 d3 d2 d1 d0``) lives in bank ``d4 ^ d3 ^ d2 ^ d1 ^ d0`` at
address ``p >> 2``. This is the exchange and XOR addressing of the reference
thesis (FFT-Based Correlator Design for GNSS Receiver Using High-Level
Synthesis, section 5.1.1), extended to four banks: any four positions that
differ only in one digit fall in four different banks.

Code word ``w`` of code0 holds bins ``2w`` (bits 31:0) and ``2w + 1`` (bits
63:32), and code1 the same for bins 512 and up. CIR word ``w`` of cir0 holds lag
``w`` and cir1 lag ``256 + w``, with I in bits 47:24 and Q in bits 23:0.

Every SRAM sits behind a wrapper that registers address, enables and write data
at the macro pins and captures read data in flip-flops at the pins, with no
logic in between. A request presented in cycle ``c`` is written at the edge that
ends cycle ``c + 1``, and read data is valid in cycle ``c + 3``. At the slow
corner the macros' clock-to-output is 5.15 to 5.45 ns of the 7.142 ns period,
and their inputs need 0.35 to 1.07 ns of hold. Their clock pins are therefore
clocked at least 0.8 ns (slow) and 0.35 ns (fast) before the flip-flops that
launch their inputs. ``*_DLY`` is tied to 1, the bit masks to all ones and the
BIST inputs inactive.

Schedule
--------

A pass works on 64 groups of 16 positions. In a 4-stage pass a group varies
the two digits that the pass pairs (forward pass 1: d4 and d3; pass 2: d2 and
d1; inverse pass 2: d1 and d2; pass 3: d3 and d4). In a 2-stage pass a group
varies d0, which the pass pairs, and d1. The group's local index
``i = 4 hi + lo`` takes the higher digit as ``hi``. Groups go to the operand
file halves in pairs, group ``2q`` to half 0 and ``2q + 1`` to half 1, in
ascending order of the group's fixed digits.

The halves interleave in blocks of four cycles. Pair ``q`` starts at cycle
``T_q``, and stage ``k`` of half 0 reads its operands in cycles
``T_q + 8k + j``, half 1 in ``T_q + 8k + 4 + j``, for slot j = 0 to 3. Each slot
runs two butterflies, one on each butterfly unit. A result is written into the
operand file six cycles after its operands were read, and can be read in the
seventh. A read of stage ``k + 1`` in slot ``j`` may therefore only use results
of stage ``k`` slots 0 to ``j + 1``. The last stage writes to the banks instead,
and the next group's samples are loaded into the entries that the last stage
has just read, two cycles after it read them. Steady state is
``T_(q+1) = T_q + 8S``.

The slot tables give the local indices read in each slot, in the order of the
two butterflies (first pair, then second pair, each pair low index first).
They meet the seven-cycle rule, and every last-stage slot (written to the banks)
and every load cycle hits four different banks.

.. list-table:: Forward 4-stage pass (stage k pairs local bit 3 - k)
   :header-rows: 1

   * - Stage
     - Slot 0
     - Slot 1
     - Slot 2
     - Slot 3
   * - 0
     - 0 8 1 9
     - 4 12 6 14
     - 2 10 3 11
     - 5 13 7 15
   * - 1
     - 0 4 8 12
     - 2 6 10 14
     - 1 5 3 7
     - 9 13 11 15
   * - 2
     - 8 10 12 14
     - 0 2 1 3
     - 4 6 5 7
     - 9 11 13 15
   * - 3
     - 0 1 2 3
     - 4 5 6 7
     - 8 9 10 11
     - 12 13 14 15

.. list-table:: Inverse 4-stage pass (stage k pairs local bit k)
   :header-rows: 1

   * - Stage
     - Slot 0
     - Slot 1
     - Slot 2
     - Slot 3
   * - 0
     - 0 1 2 3
     - 4 5 6 7
     - 8 9 10 11
     - 12 13 14 15
   * - 1
     - 0 2 1 3
     - 4 6 5 7
     - 8 10 12 14
     - 9 11 13 15
   * - 2
     - 0 4 1 5
     - 8 12 10 14
     - 2 6 3 7
     - 9 13 11 15
   * - 3
     - 0 8 4 12
     - 2 10 6 14
     - 1 9 5 13
     - 3 11 7 15

In a 2-stage pass, slot ``j`` of both stages holds local indices ``4j`` to
``4j + 3``: stage 0 pairs local bit 1 (forward) or 0 (inverse), and stage 1 the
other bit.

Between passes the sequencer waits until the previous pass's last write has
reached the banks before the next pass's first read, about 24 cycles.
Operand-file entry ``e`` of a half holds local index ``e`` of its group.

Loader, spectrum and store pass bank use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loader writes the four samples of a beat in one cycle (one digit ``d0``
apart, so four banks). The spectrum step reads position ``bitrev(k)`` and writes
``Y[k]`` back to it, one bin a cycle. The store pass reads bins ``2w``,
``2w + 1``, ``512 + 2w`` and ``513 + 2w`` in one cycle, whose positions differ in
bits 0 and 9 and so fall in four banks.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Shift mode
   * - clk
     - clk
     - 140 MHz, 7.142 ns; setup uncertainty 0.2143 ns, hold 0.05 ns
     - 25 MHz, 40 ns
   * - ring_clk
     - ring_clk
     - 20 MHz, 50 ns, asynchronous to clk; setup uncertainty 1.5 ns
     - 25 MHz, 40 ns

Each domain has its own reset, ``rst_n`` for clk and ``ring_rst_n`` for
ring_clk, asserted asynchronously and released through a two-flop reset
synchronizer. In test mode the synchronizers pass the reset pin through.

The modes are ``func`` (scan_en = 0, test_mode = 0) and ``shift`` (scan_en = 1,
test_mode = 1, both clocks at 25 MHz). Every flip-flop is a scan flip-flop, in
eight chains, and no chain mixes the two clocks or ends on a synchronizer's
first stage. Clock gates are sg13g2_slgcp_1 behind a wrapper, with the test
enable held on in shift.

Crossings
~~~~~~~~~

Configuration crosses from ring_clk to clk, and status from clk to ring_clk,
each by a four-phase request and acknowledge handshake in which each direction
passes a two-flop synchronizer. The data is held stable by its source from the
request to the acknowledge, so it is captured as a whole (the qualified
scheme). A four-phase handshake has no parity to lose across a reset: after a
reset both lines of the reset side are low.

The clk side copies a committed configuration into a shadow after the
synchronized request, waits three cycles, and checks the synchronized copy of
``ring_rst_n``. If the ring domain was reset at or before the copy edge, a
source bit may have cleared during the copy, so the shadow is discarded and the
active configuration stays in use. Otherwise the shadow is marked pending and
the acknowledge is raised. A pending shadow is applied between packets, when
the engine is idle.

Status crosses back the same way, and the clk side refreshes its snapshot
whenever no transfer is in flight. The ring node holds each status capture for
three ``ring_clk`` cycles before reads see it, and discards it if the compute
domain's reset is seen in those cycles. After a compute reset the clk side
asks for a full configuration transfer through a flag in its status, and the
ring node answers with its registers as they stand. After a ring reset the
status refresh brings the ring side up to date. Each side ignores the
handshake while the other domain is in reset. Interrupt events are sticky in
the clk domain, and an event wins over a clear that arrives in the same cycle.

Floorplan
---------

The outline is a 4:1 rectangle, width to height, squeezed between the front end
(south) and the ranging subsystem (north). It was sized at the RTL freeze for
a starting utilization of 0.53, from the standard-cell area of the netlist as
placed in the floorplan (with scan flip-flops and tie cells) plus
713,128 um\ :sup:`2` of SRAM, and is fixed from then on. The die, which is the
outline, is 3,577.92 um by 895.86 um, with the core 20.16 um inside the west
and east edges and 22.68 um inside the south and north edges for the power
ring. The floorplan takes these as fixed values, so the starting utilization
follows the netlist.

.. code-block:: text

                        north edge: cir_* and irq in the channel
  +----------------+--------------+--------+--------------+----------------+
  | code0  256x64  | cir0  256x48 |  pins  | cir1  256x48 | code1  256x64  |  pins face south
  +----------------+--------------+--------+--------------+----------------+
  | ring node,     | bank regs     accumulator, output    bank regs        |
  | config, CDC,   |   butterfly0   operand file   butterfly1   twiddles   |
  | reset sync     | bank regs     sequencer, loader      bank regs        |
  +-------------------+-------------+--------+-------------+---------------+
  | bank0  2P 256x32  | bank1       |  pins  | bank2       | bank3         |  pins face north
  +-------------------+-------------+--------+-------------+---------------+
                        south edge: smp_* in the channel
  west edge: clocks, resets, ring and scan

The SRAM strips are flush with the core edge, with their pins facing the band
of logic between them. The south strip is 2,811 um of bank macros plus the
sample channel, and the north strip 2,762 um plus the CIR channel. The band is
about 560 um tall. Signals use Metal1 to Metal5, and Metal1 to Metal4 are
blocked over the SRAMs. The grid has Metal1 rails, Metal5 straps and TopMetal1
straps, which are the block's supply pins, and Metal5 straps cross each SRAM's
Metal4 supply pins. TopMetal2 is left to the chip top.

The operand file and both butterflies share one placement region in the
middle of the band, which the floorplan script derives from the SRAM pins
within two cells of them, and the accumulator's stream output stage lies in a
strip at the top of the band under the CIR pins. Both regions steer global
placement only.

clk enters on the west edge. The tree builder clocks the flip-flops and clock
gates with buffers of at most eight sinks each. Because it balances gated
branches only coarsely, a buffer then goes behind each clock gate whose
flip-flops arrive on average more than 0.1 ns before the mean flip-flop, and
the clock pin of each gate that is as late moves to an earlier clock net within
300 um. Leaf nets get the same treatment, so the flip-flops of clk arrive
within 0.30 ns of each other at slow.
The SRAM clock pins are taken off that tree and clocked from a spine of their
own along the middle of the band, at least 0.8 ns (slow) and 0.35 ns (fast)
ahead of the mean flip-flop. Where the spine alone falls short, delay cells go
in above the root of the flip-flop tree. ring_clk has a tree of its own.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Path (slow corner, 7.142 ns)
     - Budget
   * - SRAM read to capture flip-flop
     - 5.45 ns clock-to-output, 5% derate, setup and 0.21 ns uncertainty leave
       about 1.0 ns for wire and skew, plus the SRAM clock advance
   * - Operand file read to operand register
     - about 3 ns through a 16-to-1 multiplexer, the half select and fanout
   * - Complex multiplier
     - two register stages, partial products and then the final addition
   * - Bank bus transport
     - one cycle each way for up to 2.3 mm of buffered wire
   * - SRAM input hold
     - met by the SRAM clock advance, not by delay cells (about 480 pins)
   * - Sample inputs and CIR outputs
     - 7.142 - 2.9 - 0.21 - 0.36 = about 3.6 ns and 7.142 - 3.6 - 0.21 - 0.36 =
       about 3.0 ns inside the block

The operand file depth is ``OPF_ENTRIES``. The two-group schedule above uses
exactly 32 entries: 16 entries would leave the butterflies idle half the time,
and a third section of 16 would never be written, because each half already
loads its next group while the other half computes. Trial synthesis of the
operand file gave 8,592 cells at 16 entries, 17,727 at 32 and the same netlist
at 48, whose third section synthesis removes (run record R1).

The first synthesis of the whole block gave 51,731 cells without the delay
mapping's buffers, 7,127 of them flip-flops, against the planned 32,000. The
operand file's selection was then behavioural code, and building it from the
library's multiplexer cells (run record R7) took the operand file alone from
17,727 cells to 4,342 and the block to 42,702 cells without the mapping's
buffers. The planned size is corrected to about 43,000 cells, within the
ceiling of 64,000. The stream's port register later added 428 cells, 43,130 in
all (run record R9). The flip-flops are about 2,300 more than planned, mostly the
accumulator's lag buffer and pipeline (1,377) and the ring node with the clk
side of its crossing (990). With them the cells take about 0.87 mm\ :sup:`2`,
so the core is about 3,530 um by 850 um.

RTL freeze
----------

The RTL was first frozen at commit 4b2561d, after the last changes that the
first full pass called for (run record R2). It was frozen again at e82d6c3,
which builds the operand file from multiplexer cells (design review RV-1, run
record R7). A port register for the CIR stream followed at 9559664 (design
review RV-6, run record R9). Each of these floorplans sized the outline from
its RTL's netlist, so the port register's 428 cells grew the die by 0.5%,
within the outline goal of 3,207,100 um\ :sup:`2`. The port register's outline
is the fixed outline given under Floorplan above. The mends at a6a637b (a last
symbol without ``smp_last``, whole status snapshots, run record R12) keep it:

.. list-table::
   :header-rows: 1

   * - Item
     - First freeze (4b2561d)
     - Second freeze (e82d6c3)
     - Port register (9559664)
     - Mends (a6a637b)
   * - Die (the outline)
     - 3,579.84 um by 895.86 um, 4.00:1
     - 3,574.56 um by 892.08 um, 4.01:1, 3,188,793 um\ :sup:`2`
     - 3,577.92 um by 895.86 um, 3.99:1, 3,205,315 um\ :sup:`2`
     - the same, fixed
   * - Core
     - 3,539.52 um by 850.50 um
     - 3,534.24 um by 846.72 um
     - 3,537.60 um by 850.50 um
     - 3,537.60 um by 850.50 um
   * - Core margin
     - 20.16 um at the sides, 22.68 um at the top and bottom
     - 20.16 um at the sides, 22.68 um at the top and bottom
     - 20.16 um at the sides, 22.68 um at the top and bottom
     - 20.16 um at the sides, 22.68 um at the top and bottom
   * - Starting utilization
     - 53.00%, from 882,286 um\ :sup:`2` of cells and 713,127 um\ :sup:`2`
       of SRAM
     - 53.00%, from 872,843 um\ :sup:`2` of cells and 713,127 um\ :sup:`2`
       of SRAM
     - 53.00%, from 881,463 um\ :sup:`2` of cells and 713,127 um\ :sup:`2`
       of SRAM
     - 53.12%, from 885,082 um\ :sup:`2` of cells and 713,127 um\ :sup:`2`
       of SRAM

From here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit and in the run records.

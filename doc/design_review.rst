Design review
=============

The plan was reviewed twice before design work, on the requirements and the
plan alone, by working concrete cases through it. The table keeps each fault
that was shown with a failing case, the fix that went into the specification,
and the test or run that covers it. Findings SR-1 to SR-6 come from the second
review, and KC-1 to KC-4 were found while the specification was written.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A path at lag 37.5 with the ramp shifting 0.5 lag comes out as two
       peaks at lags 36 and 38, because bins 512 to 1,023 used an unsigned
       index and got an extra turn
     - critical
     - signed bin index; the spectrum step runs k = 512 to 1,023 and then 0 to
       511 with the accumulator starting at phi - 512 f
     - model self-test; bench ``ramp`` (fractions 0.5 and 0.25, bit-exact)
   * - DR-2
     - 16 symbols with a 10 ppm clock offset and a 1 kHz carrier offset lose
       14 dB and 28 dB of peak with a ramp fixed over the packet
     - critical
     - configured start values and per-symbol steps of delay and phase
     - bench ``drift`` and ``workload``
   * - DR-3
     - Repeating each code element over four samples turns one path into four
       equal lags
     - critical
     - sample 4i carries element i, samples 4i+1 to 4i+3 are zero
     - bench ``ramp`` (single path at lag 0 gives one peak)
   * - DR-4
     - a = 20,000 and b = -20,000 saturate before the halving; one guard bit
       per stage lets matched inputs overflow; the spectrum product had no
       halving
     - high
     - full-width difference and product, saturation only after the shift,
       shifts decided from the L1 bound, a shift of 2 at stage 0 when needed,
       and a spectrum shift of its own
     - bench ``scaling`` with the three directed vectors and random
       full-scale symbols, saturation counts compared with the model
   * - DR-5
     - A second commit tears the held configuration, two status updates are
       lost in one toggle, and a toggle's parity after a reset decides a
       transfer
     - high
     - four-phase request and acknowledge both ways, busy until acknowledged,
       writes dropped while busy, clk-side shadow applied between packets,
       sticky events where set wins
     - bench ``commit``, ``reset_compute`` and ``reset_ring``
   * - DR-6
     - A compute reset after beat 60 shifts every later CIR by 244 lags; a
       ring frame cut by a reset is parsed from its middle
     - high
     - framing by ``smp_last`` with dropped symbols flagged, resynchronization
       after reset, a ring header only after an idle cycle
     - bench ``framing``, ``reset_compute`` and ``reset_ring``
   * - DR-7
     - SRAM input hold fails by 0.27 to 0.74 ns at both corners with zero
       skew
     - high
     - SRAM clock pins clocked at least 0.8 ns (slow) and 0.35 ns (fast)
       before their launch flip-flops
     - clock tree stage report (run R6): advance 0.853 ns slow and 0.394 ns
       fast, worst SRAM input hold slack +0.063 ns and +0.036 ns, 284 hold
       cells after the tree and 186 more in the two ECO rounds; sign-off of
       R6 meets hold at every corner
   * - DR-8
     - ``cir_tready`` held low after lag 99 lets the next packet overwrite lags
       100 to 507
     - medium
     - the first beat of a packet waits for the previous ``cir_tlast``
     - bench ``backpressure``
   * - DR-9
     - Sizing the core from pre-scan area gives 57% at the floorplan instead of
       53%
     - medium
     - core sized from the netlist as placed in the floorplan, scan flip-flops
       and ties included
     - floorplan check in CI (53% +- 0.5)
   * - DR-10
     - 48 entries would win the nearest-size rule while 16 of them stay unused
     - medium
     - only a depth whose schedule uses every entry at full throughput is
       eligible
     - trial synthesis counts by depth in the run records
   * - SR-1
     - After a compute reset the loader resynchronizes on the next
       ``smp_last``, so a packet of 8 symbols loses its first one and takes the
       next packet's first symbol as its eighth, for every later packet
     - critical
     - a packet-start flag ``smp_first`` on the sample stream; after reset beats
       are discarded until it; it cuts an incomplete packet; a dropped symbol
       still counts and advances delay and phase
     - bench ``framing`` and ``reset_compute``
   * - SR-2
     - The ramp shifts modulo 1,024, so a 20-chip delay moves outputs from the
       invalid range 517 to 1,023 into the CIR (with our sign convention lags
       near 504, and lags 0 to 3 slightly)
     - high
     - whole samples of the delay rotate the CIR address modulo 508, only the
       fraction goes to the ramp, and outputs 4 to 511 are kept
     - bench ``wrap``; the model reports the modulo-1,024 result beside it
   * - SR-3
     - The loader halves at the input after part of the symbol is stored, so
       one exponent covers two scales
     - high
     - every sample is stored unhalved, the first pass's shift is decided
       from the whole symbol's peak, with a shift of 2 at stage 0 when needed
     - bench ``scaling`` (100 beats at 30,000 then one at 34,000)
   * - SR-4
     - No event starts the code setup, so a packet can run with the old code
     - high
     - a packet starts at its first accepted beat; a configuration captured
       before the engine raises ``smp_ready`` for that beat applies to it, with
       its setup first; a later one applies to the next packet
     - bench ``commit``
   * - SR-5
     - A ring reset in mid-frame makes the node forward the frame's tail, which
       the next node parses as a header
     - high
     - after a ring reset the node forwards nothing until ``ring_in_valid`` has
       been low for one cycle
     - bench ``reset_ring``
   * - SR-6
     - An asynchronous ring reset just before the capture edge leaves a mixture
       of committed and reset bits in the shadow
     - high
     - the clk side waits three cycles after the copy and discards it if the
       synchronized ring reset showed the ring domain in reset
     - bench ``reset_ring`` (reset in the middle of a commit handshake)
   * - KC-1
     - Both copies of the block come from one database, so a fixed ring
       address would make both answer the same frame
     - high
     - hop-count addressing with a done bit, needing no strap
     - bench ``ring`` (a frame for hop 1 passes unchanged in meaning)
   * - KC-2
     - The last inverse pass delivers 16 kept lags in 8 cycles, while two
       single-port CIR memories complete at most 8 read-modify-writes in that
       time, so a buffer of eight lags overflows
     - medium
     - a deeper accumulator buffer, sized in the accumulator
     - overflow assertion in the accumulator, live in every bench run; bench
       ``drift`` starts at a whole delay of 287, where later symbols leave nine
       lags waiting, the most that any delay gives
   * - KC-3
     - The store pass negates Q, and -32,768 has no positive twin
     - low
     - saturating negation, counted in ``SAT_COUNT_FFT``
     - none possible: code samples sit only at positions 4i, so every
       butterfly of the code's last forward pass has one nonzero input, and the
       pass shift holds its peak to about 2^13. The clamp and a spectrum shift
       above 0 are therefore unreachable (8,165 was the largest peak over 150
       codes and amplitudes in the model), and their logic is listed as
       untested
   * - KC-4
     - ``block_cycles`` ends inside the block, where a bench at the ports cannot
       see it
     - low
     - ``smp_ready`` or ``cir_tvalid`` rises exactly one cycle after the last lag
       is written
     - bench ``workload`` prints the figure from the ports

Read of the first sign-off
--------------------------

A read of what the first full pass handed over (run R6) found six more faults.
Each is kept here with the case that shows it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RV-1
     - The requirements ask for an operand file built from the library's scan
       flip-flops and multiplexers. Its read and write selection was
       behavioural code that the delay mapping turned into 17,727 cells (run
       record R1). In R6's netlist only the 1,024 entry flip-flops and 32 clock
       gates carry the operand file's name, and 6,324 unnamed cells lie in its
       cone
     - serious
     - read selection (four 4-to-1 cells per half on the index's low bits, one
       on its high bits, and the half select), group selection and each entry's
       lane selection are library cells behind the wrappers ``kc_mux4`` and
       ``kc_mux2``
     - trial R7: 4,342 cells for the operand file alone, 42,702 for the block
       without synthesis buffers; bench, coverage, mutants and gate-level
       simulation pass
   * - RV-2
     - The operand-file report counted 1,056 cells and 66,015 um\ :sup:`2`
       (flip-flops and clock gates) and left the read multiplexers out
     - serious
     - the report counts every cell by class (storage, clock gates, write
       selection, read multiplexers, decode and buffers, the last by a stated
       rule), times the read paths into the operand registers on sign-off's
       extraction, and fails without multiplexers or read paths
     - ``scripts/opfile_report.tcl`` fails on R6's routed database (no
       multiplexer) and passes on R7's placement
   * - RV-3
     - "Placed beside the butterflies" was not designed in. Global placement
       alone decided where the operand file landed, and nothing measured it
     - serious
     - one placement region for the operand file and both butterflies, which
       the floorplan script derives by query and centres on the SRAM pins
       within two cells of them; it steers global placement
     - ``scripts/opfile_placement.tcl`` in ``make check`` and
       ``make signoff`` (R8: 252 um from butterfly0, 629 um from butterfly1),
       the placement picture, run record of the placement regions
   * - RV-4
     - The README said that the block signs off, while R6 was assembled stage
       by stage and one of our own checks failed
     - moderate
     - the README says that the block is not signed off until one
       ``make signoff`` from a clean checkout passes with every own check
     - the run table
   * - RV-5
     - Clock skew at the flip-flops was 0.458 ns at slow against our 0.30 ns
       (R6), with the free tree's leaf buffers at both ends of the spread
     - moderate
     - after the tree, the clock pins of late clock gates and late leaf
       buffers move to an earlier clock net within 300 um, and early leaves
       get a buffer. That read 0.248 ns on R8's final database with placement
       estimates, but 0.433 ns on sign-off's extraction, since the platform's
       clock wire estimate has four times the resistance of the layers the
       long clock nets take. The tree stage now estimates clock wires with
       Metal4's RC, which brought R9 to 0.380 ns on the extraction, and
       0.403 ns after the clock pin ECO buffered its latest leaf. A clock ECO
       on sign-off's extraction of the routed database, ahead of the timing
       ECO rounds, now buffers the flops that lie below a 0.26 ns window hung
       from the latest, and moves a slow clock pin to the nearest leaf of its
       own gate, which brought R10 to 0.279 ns. On the mended RTL the tree
       came out 0.42 ns wide before that ECO and R13 read 0.365 ns, so the ECO
       now runs a second pass on a new extraction, which brought R14 to
       0.292 ns
     - run record of the skew attempts; ``scripts/check_targets.tcl`` on the
       final database with sign-off's extraction (R8 0.433 ns, R9 0.403 ns,
       R10 0.279 ns, R13 0.365 ns, R14 0.292 ns)
   * - RV-6
     - The thinnest setup path at sign-off ran from ``cir_tready`` into the
       enable of the accumulator prefetch's clock gate (+0.092 ns in R6). The
       gate is clocked about 1 ns before the flip-flops, while the port's
       budget counts from the mean flip-flop, and the logic lay about 500 um
       from the pin, so a longer channel at the chip top breaks it first
     - moderate
     - a strip under the CIR pins for the stream output stage (R8) shortened
       the wire but left the path the worst after the tree (+0.097 ns). The
       stream now ends in a port register with a skid entry: ``cir_tready``
       reaches only the port register's hold multiplexers and its flags, and
       the stages in front see the skid entry's state, a register, as ready.
       The port's behaviour and throughput are unchanged
     - bench ``backpressure`` with the stream patterns at the port (first beat
       stalled, toggling, one- and two-cycle stalls, 508 beats in 508 cycles
       with ``cir_tready`` high); ``scripts/check_port_register.tcl`` on the
       placed and final databases (fails on R8's, 264 other endpoints); R9
       sign-off, where ``cir_tready`` has +0.331 ns at slow into the port
       register (R8 +0.222 ns into a clock-gate enable); it stays the thinnest
       setup path only at typical and fast (+1.495 and +2.166 ns)

Surviving mutants
-----------------

The sign-off mutant draw of the frozen RTL leaves six survivors (26 of 30
caught in the whole design and 18 of 20 in control logic, after the mutants
proved equivalent). Each was traced to a state that no legal stimulus
reaches, so no test can fail on it, and none was added. The arguments below
were checked with temporary probes in copies of the bench over all twelve
runs; the probes are not part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port or register can see it
   * - ``steer_en`` in the sequencer is never reset
     - It only feeds the bank write enables, which the reset holds low. While
       the engine is in reset the result words are zero, so the first clock
       edge in reset clears ``steer_en`` anyway, and the reset synchronizer
       gives at least two edges. Only with ``test_mode`` high and an ``rst_n``
       pulse shorter than a clock period does one stray word per bank get
       written, and the code setup rewrites all 256 words of every bank before
       the next read. A probe with a 1 ns pulse saw the stray write and a
       correct CIR afterwards.
   * - bit 13 of the store clamp's compare inverted
     - The store pass never sees -32,768 or -24,576 in Q (KC-3): the largest
       component was 8,130 over 60 codes in the model and 6,064 in the bench.
   * - ``free[13]`` stuck at 0 in the accumulator's slot choice
     - It matters only with slots 5 to 12, 14 and 15 full and slots 4 and 13
       free, which needs at least ten waiting lags. Replaying the sequencer's
       fixed arrival pattern into the accumulator for all 508 whole delays,
       first and later symbols, never left more than nine waiting.
   * - ``valid && !spectrum`` stuck at 1 in the operand-file load enable
     - The extra writes land in entry 0 of the half that is not being
       written, always between its read and the result or load that replaces
       it, and the operand file is not read in the spectrum step. Pass timing
       depends only on the pass and its cycle count, so this holds for every
       input. A stale-entry probe saw 1.9 million extra writes and no stale
       read.
   * - ``align_left`` inverted in the clear of memory 1's ``shift_saturated``
     - The mutant holds the flag where it would clear it, but the alignment
       only changes at the start of an accumulation, when no lag is in the
       read or shift stage, so the held value is always 0.
   * - ``state == STATE_BEATS`` stuck at 1 in ``symbol_over``
     - A dropped symbol is flagged two cycles after its beat, and the loader
       keeps the sequencer in ``STATE_BEATS`` over that time. A drop in
       ``STATE_IDLE`` arrives with the packet start, which ``start_now``
       already covers. A probe saw 540 drops, all under those conditions.

The same probes showed where the bench is thin, though no test fails there.
No run gives a compute reset pulse shorter than a clock period in test mode
while the engine is busy, and the store clamp's logic is unreachable and so
untested (KC-3). The lag buffer never held more than eight lags and only four
symbols were aligned by a right shift, so bench ``drift`` now starts at a whole
delay of 287 and fades every other symbol by 8 to 32 times. Its later symbols
leave nine lags waiting, and eleven symbols over all runs are shifted right.
The bench still cannot tell a ten-slot buffer from the real sixteen, since no
delay leaves ten lags waiting.

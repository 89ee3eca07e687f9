R2: first full pass to GDS and the whole sign-off run
=====================================================

The placed database of R1's RTL was taken through scan stitching, the clock
trees, global and detailed routing, fill and the GDS (``flow/scan.tcl``,
``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl`` at 9973e34, 8
threads), and the whole sign-off run read that routed database and its GDS
before the ECO stage (``signoff run signoff/katabatic_cir.toml`` at 06a83f7,
with the database and GDS copied aside while the ECO was developed). The
picture is ``r2_routed.png``.

The layout comes from a netlist synthesized before the RTL fix of a lone
dropped first beat (3a866bb), while ``files.synth`` had been synthesized again
after it. That is why ``equiv``, ``rtl`` and one ``gatesim`` run fail below: they
compare two different revisions, and the next ``make signoff`` rebuilds both
from one checkout.

Clock trees
-----------

The SRAM clock pins hang on a spine of their own, and one delay cell above the
flip-flop tree makes the advance of the specification (design review DR-7).

.. list-table::
   :header-rows: 1

   * - Figure (clock tree stage, placement parasitics)
     - Slow
     - Fast
   * - clk at the flip-flops
     - 2.91 to 3.29 ns
     - 1.35 to 1.57 ns
   * - SRAM clock advance against the mean flip-flop
     - 0.863 ns (at least 0.8)
     - 0.376 ns (at least 0.35)
   * - Worst SRAM input hold slack
     - 0.056 ns (u_bank3 A_DIN[25])
     - 0.030 ns (u_code1 A_DIN[24])
   * - Hold buffers inserted
     - 227 in all
     -

Routing
-------

Global routing ended with no overflow (34.6% of the resources used). Detailed
routing took 26 minutes on 8 threads and reached 0 violations in four
iterations (17,764 after the first pass, 4,522, 31, 0).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, mutants
     - pass
   * - placement, macros, grid, routing, parasitics, corners
     - pass
   * - crossings, clocks, sdc, constrained, exceptions
     - pass
   * - power, ir
     - pass; static drop 0.18% on VDD
   * - lvs
     - pass
   * - drc
     - no marker in the main rules, the well rules and four of the six parts
       of the extra rules; the other two parts had run for over an hour and
       had not finished when this record was written
   * - slack
     - fail: setup -0.665 ns at slow, hold -0.060 ns
   * - electrical
     - fail: slew on tied SRAM BIST pins, capacitance on SRAM read pins
   * - antenna
     - fail: 16 nets
   * - equiv, rtl, gatesim
     - fail: the layout is older than the RTL, as said above

The worst setup paths at the slow corner::

   -0.6648  u_engine.u_sequencer.state[2] -> u_engine.bank_wr_data[86]
   -0.5751  u_engine.u_sequencer.state[2] -> u_engine.bank_wr_data[99]
   -0.3656  u_engine.u_sequencer.res_half -> u_engine.u_opfile.g_half[1].g_entry[2].value[24]

The first of them runs from the sequencer's state through the loader's
framing, the write address and its bank select into the 128-bit bank write
multiplexer, with an ``o21ai_1`` driving 136 fF at a 2.0 ns slew on the way. The
loader now registers its bank write request (4b2561d). After the clock tree a
path through the store pass's bank exchange and negation missed by 0.373 ns, and
that exchange is now registered too (3340489).

``electrical`` shows two causes. The SRAMs' BIST and delay pins shared tie
cells, so one tie drove long wires to many pins (1.49 ns of slew at
``u_code0 A_BIST_ADDR[6]``), and the ECO stage now gives each tied pin its own
tie cell. The SRAM read pins drive up to 85 fF against the Liberty's 64 fF,
because their capture registers were not placed at the pins.

``antenna`` found 16 nets above the ratio of 200 (worst 235.6 on Metal3 at
``place15461/A``). The route stage now repeats diode insertion and detailed
routing until no rule breaks.

The operand-file report (``scripts/opfile_report.tcl`` with sign-off's extracted
parasitics) gives 1,056 cells and 66,015 um2 for the entries and their clock
gates (the read multiplexers lose their names in synthesis and are not
counted), and for its read paths into the multipliers 2.345 ns of setup slack
at slow, 5.265 ns at fast, and 0.105 ns of hold slack at fast::

   2.345  u_engine.u_opfile.g_half[1].g_entry[13].value[1] -> u_engine.u_butterfly1.a_im[1]

Our own checks: the scan shift simulation passes on all eight chains (7,127
flip-flops, chains of 950 and 951 on clk and 472 on ring_clk). The clock target
check fails one item: the spread of clk at the flip-flops is 0.345 ns against
our 0.30 ns. Every SRAM clock pin is at least 0.9 ns ahead of the mean
flip-flop there.

ECO
---

The ECO stage (``flow/eco.tcl``) then worked on the routed database in two
rounds. The first gave each tied SRAM pin its own tie cell and fixed hold, but
the resizer put a ``buf_1`` on a long wire and setup fell to -1.225 ns. The
second read sign-off's extraction, barred ``buf_1`` and ``buf_2``, and needed two
rounds of diodes and rerouting (22 diodes, then 1) to clear the 16 antenna nets.
Sign-off's timing, layout and antenna groups on the result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Setup, func, slow
     - -0.665 ns
     - -0.155 ns (``cir_tready`` to ``u_accumulator.beat_q[2]``, TNS -0.58 ns)
   * - Hold, worst corner
     - -0.060 ns
     - +0.025 ns (fast)
   * - Shift mode
     - hold -0.060 ns
     - met (setup +22.97 ns, hold +0.025 ns)
   * - Electrical
     - slew on tied SRAM pins, capacitance on SRAM read pins
     - 2 SRAM input slews and 13 SRAM read pins over 64 fF (worst 82.7 fF at
       ``u_code1 A_DOUT[8]``)
   * - Antenna
     - 16 nets
     - none
   * - Placement, grid, macros, routing
     - pass
     - pass

Sign-off's clock figures after the ECO: clk latency 2.65 ns at slow, clock skew
0.62 ns with the SRAMs' advance counted, port skew 0.33 ns, clock slew 57 ps.
Two constraint findings came out of the ECO. The input delay of ``rst_n`` counts
from the mean clock arrival while its bound ignores clock latency, so its slack
shrinks as the tree grows (-0.433 ns with one more delay cell at the tree's
root, +0.374 ns now). And ``scan_en`` reached 7,199 pins through one buffer,
which the clock tree stage now buffers with the case analysis lifted.

Not run after the ECO: drc and lvs on the new GDS, and the function and logic
checks, which do not change. The whole run's DRC on the GDS before the ECO is
in the table above.

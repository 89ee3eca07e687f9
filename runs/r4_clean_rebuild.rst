R4: the frozen RTL from a clean checkout to the whole sign-off run
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone with an empty
``build/`` and 8 threads, from synthesis of the frozen RTL to the GDS with its
ECO, then the whole sign-off run and our own checks. The clone started at
4648e13. Three flow faults showed up on the way, each was fixed in its own
commit, and the clone was brought to the fix before the stage that needed it,
so the run ended at a710e18. Synthesis, floorplan, placement and scan are those
of 4648e13; no later commit changes their inputs. The picture is
``r4_routed.png``.

The run's make was stopped three times by hand while a stage was running, and
the stage's tool ran on to its end each time. At detailed routing and at the
ECO, make was started again and took up the next stage, since the stamps were
unchanged. After the ECO, the new ECO stamp (below) would have run the ECO
again on its own result, so the last start was
``make signoff -o build/eco/done SIGNOFF_FLAGS=--record``.

Flow faults found
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Seen
     - Cause
     - Fix
   * - After the tree, 17 ``rebuffer`` cells in a row (1.9 ns) on a side path
       of ``cir_tready``, and the rst_n bound missed by 0.125 ns
     - repair_timing strings single-fanout rebuffer cells; the rst_n bound of
       one period ignores the 3.35 ns mean clock arrival that its budget
       counts from
     - chain members removed between repair rounds (33, then 15), and a bound
       of two periods (64177a2); after the tree, WNS went from -0.125 to
       +0.094 ns on placement estimates
   * - The ECO stopped with GRT-0703
     - remove_buffers inside an incremental global route
     - no chain removal in the ECO (fe9d78e)
   * - After the ECO, setup -1.138 ns on the nominal extraction, from -0.365
     - with buf_1 and buf_2 barred, repair_design buffered two fanout
       violations with ``dlygate4sd3_1`` (1.3 and 1.5 ns a stage)
     - delay cells for hold repair only (472d20e); the ECO ran again from the
       routed database and ended at -0.003 ns
   * - A second make after the ECO started the ECO again
     - the ECO writes over the final GDS, which its stamp read
     - the ECO is stamped on the final stage's inputs (a710e18)

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Figure (clock tree stage, placement parasitics)
     - Slow
     - Fast
   * - clk at the flip-flops
     - 3.116 to 3.530 ns (spread 0.414 ns)
     - 1.446 to 1.706 ns
   * - SRAM clock advance against the mean flip-flop
     - 1.039 ns (at least 0.8)
     - 0.459 ns (at least 0.35)
   * - Worst SRAM input hold slack
     - 0.150 ns (u_code1 A_DIN[13])
     - 0.061 ns (u_code1 A_DIN[13])
   * - Delay cells above the flip-flop tree
     - 2
     -
   * - Hold buffers after the tree
     - 383
     -

The 4:1 die makes the tree deeper than R2's: the mean arrival at slow is
3.35 ns against 2.65 ns, and a second delay cell went above the flip-flop
tree to keep the SRAM advance.

Routing and ECO
---------------

Global routing ended with no overflow (34.4% of the resources used, 5.82 m of
wire). Detailed routing reached 0 violations after 29 minutes (18,375 after the
first pass, 4,205, 3,635, 59, 3, 2, 0), diodes went on 4 nets, and a second
detailed route took another 15 minutes.

.. list-table::
   :header-rows: 1

   * - Slow-corner setup (ns)
     - After the tree
     - Global route
     - Routed, nominal extraction
     - After the ECO, nominal
   * - WNS
     - +0.094
     - -0.550
     - -0.365
     - -0.003

The ECO gave 284 tied SRAM pins their own tie cells, inserted 5 buffers in 13
nets against slew, capacitance and fanout, resized 9 cells for setup, added 29
hold buffers and rerouted 490 nets.

Sign-off
--------

The whole run read the database after the first ECO round. Its pending list
was still R2's, so ``equiv``, ``rtl`` and ``gatesim`` are marked failed there
only because nothing failed under their rows; the rows are gone now. The run
was still in DRC at landing, so it wrote no figures and our own checks had not
run after it. Every check but ``drc`` was therefore run once more on the same
databases with ``--record``, which wrote ``runs/signoff.csv`` (the same
results, 23 checks passed), and our own checks ran beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, mutants
     - pass; mutants 26 of 30 and 18 of 20, the same six survivors as on the
       RTL alone (design review, surviving mutants)
   * - equiv, rtl, gatesim
     - pass: the final netlist is proved equal to the synthesized one and
       matches the RTL, and every bench run passes on both netlists
   * - placement, macros, grid, routing, antenna, parasitics, corners
     - pass
   * - crossings, clocks, sdc, constrained, exceptions
     - pass
   * - power, ir
     - pass; 91.7 mW on the workload run at typical, static drop 0.14% on VDD
       and 0.14% on VSS
   * - lvs
     - pass
   * - drc
     - no marker in the main rules (front and back end), the well rules and
       extra-rule parts 1 to 5; part 0 had run for over 85 minutes and had not
       finished when this record was written, as in R2
   * - slack
     - open: setup -0.184 ns at slow on 13 endpoints (-0.92 ns in all), hold
       met (worst +0.017 ns at fast)
   * - electrical
     - open: 2 SRAM input slews and 3 SRAM read pins over 64 fF

The worst setup paths at the slow corner::

   -0.1839  u_engine.u_sequencer.issue_word[99] -> u_engine.u_butterfly0.a_re[9]
   -0.1671  cir_tready -> u_engine.u_accumulator.beat_q[9]
   -0.1475  (third endpoint of the same two families)

On the first, the sequencer's issue register drives 214 fF at a 1.35 ns slew
and a ``buf_2`` after it 335 fF, so the issue word's fanout tree across the
band is too weak once routed. The second runs from ``cir_tready`` (3.6 ns of
input budget) through the accumulator's stream logic to a register behind a
clock gate, which is clocked 0.25 ns before the mean. The nominal extraction
of the ECO read these paths 0.18 ns better than sign-off, which adds via
resistance and maximum RC, so the first round stopped short of them.

At the fast corner setup has 2.01 ns to spare, and the closest hold paths are::

   +0.0170  u_engine.u_accumulator.align_left -> u_engine.u_butterfly0.a_re[10]
   +0.0330  u_engine.u_opfile.g_half[1].g_entry[15].value[20] -> ...g_entry[9].value[20] (scan path)
   +0.0334  u_config_sync.status_sat_count_fft[13] -> u_config_sync.sat_count_fft[5] (scan path)

LVS compared 182,257 instances, 65,418 nets and 242 ports, with no open,
short or port fault, and found every database shape in the GDS. Global
routing used 34.4% of the resources with no overflow on any layer.

``electrical`` flags ``u_cir0`` read pins 32 and 33 (105.7 fF) and write pins
33 and 34 (0.658 ns). Their registers were placed in the gap between the two
north SRAMs on the left, 190 um from the pins, and the route runs round the
macro's keep-out. Repair after the tree now aims at 30% below the limits, which
cleared every other SRAM pin (R2 had 15 over).

Our own checks ran on the same databases, beside the sign-off run rather than
after it, with the commands of ``make signoff``. The scan shift simulation
passes on all eight chains (7,403 flip-flops, seven chains of 990 or 991 on clk
and 472 on ring_clk). The four-state reset simulation passes, with every
control output known 2,097 clk and 299 ring_clk cycles after reset. The
floorplan check passes. The operand-file report, with sign-off's parasitics,
gives 1,056 cells and 66,015 um2 for the entries and their 32 clock gates, and
its read paths into the multipliers have 2.288 ns of setup slack at slow,
5.322 ns at fast and 0.075 ns of hold slack at fast. The clock target check
fails one item: clk reaches the flip-flops between 3.272 and 3.707 ns at slow,
a spread of 0.435 ns against our 0.30 ns. Every SRAM clock pin is between
1.09 and 2.70 ns ahead of the mean flip-flop, since the spine runs from the
west edge.

The same commit (f212f70) was built once more with ``make signoff`` on a new
machine, whose build cache was empty. Every stage gave R4's figures to the
last digit (tree +0.094 ns, global route -0.550 ns, routed -0.365 ns, sign-off
-0.184 ns), and this time DRC ran to the end: every part of the deck, extra
rules included, finished within 60 minutes (3,617 s) without a marker.

Second ECO round
----------------

The second round (``make eco2``, not part of ``make signoff`` by default) was
run on a copy of the final database with the sign-off run's own parasitics,
which read the slow-corner WNS exactly as sign-off did (-0.1839 ns). It
resized 15 cells, inserted one buffer and one hold buffer, and rerouted 94
nets, and its nominal extraction afterwards read +0.106 ns. Sign-off's timing,
equivalence, routing, antenna and placement checks were then run on that copy
(not DRC, LVS, power or the function checks).

.. list-table::
   :header-rows: 1

   * - Slow-corner setup at sign-off
     - First round
     - Second round
   * - WNS
     - -0.184 ns
     - -0.178 ns
   * - Endpoints missing, total
     - 13, -0.92 ns
     - 6, -0.34 ns
   * - Hold at fast
     - +0.017 ns
     - +0.033 ns

The second round mended the issue word and the ``cir_tready`` paths down to
-0.016 ns, but a path it had not touched got worse once neighbours were
rerouted and legalized::

   -0.1783  u_engine.u_butterfly1.out0[1] -> u_engine.u_butterfly1.out_peak[10]
   -0.0701  u_engine.u_butterfly1.out0[1] -> u_engine.u_butterfly1.out_peak[9]
   -0.0566  u_engine.u_butterfly1.out0[1] -> u_engine.u_butterfly1.out_peak[14]
   -0.0159  cir_tready -> _196259_ (clock gate of the accumulator's prefetch)

Its last gate, a ``nor2_2``, drives 203 fF at a 1.31 ns slew into the peak
register. ``electrical`` is unchanged: ``repair_design`` does not buffer the
SRAM read nets, whose driver is the macro. So the ECO rounds trade one long
wire for another rather than converge, and the misses come from the placement,
where small gates drive registers hundreds of microns away.

Next
----

* Before the tree, bound wire length in repair (``repair_design
  -max_wire_length``) and place each SRAM read register next to its pin, or
  buffer every read pin whose load is more than about 100 um away.
* Keep ``dlygate`` cells and the weakest buffers out of every setup and
  electrical repair.
* DRC's extra-rule parts 0 and 4 need a run that can wait for them.

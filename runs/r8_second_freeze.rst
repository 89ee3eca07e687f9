R8: the second freeze, from a clean checkout
============================================

R8 builds the RTL of the second freeze (e82d6c3) with the placement regions
and the balanced clock tree. ``make signoff SIGNOFF_FLAGS=--record`` ran from
a clean checkout of 13c98f4 with an empty build folder and 8 threads. It went
through the first ECO round, and its second round, the first on sign-off's own
extraction, stopped with a tool error. The rest of R8 was run by hand in the
same build folder, a round at a time, with the ECO script fixed after each
fault. These are the runs of this record:

.. list-table::
   :header-rows: 1

   * - Step
     - Flow
     - Result
   * - synthesis to the first ECO round
     - ``make signoff`` at 13c98f4
     - 34 s, 366 s, 1,012 s, 48 s, 545 s, 268 s, 1,130 s and 856 s for
       synthesis, floorplan, placement, scan, clock tree, global route,
       detailed route and the first ECO round
   * - second ECO round
     - ``make signoff`` at 13c98f4
     - stopped: ``RSZ-0074 Failed to build tree from global routes`` in a
       buffering move, on a net that the first round had rerouted
   * - second ECO round again
     - eco.tcl of ffbc44b (sizing and pin swaps only), by hand
     - sign-off read setup -0.010 ns on one endpoint, and two buffers over
       their capacitance limit (660 and 635 fF against 600)
   * - third ECO round
     - the same, by hand
     - setup met on sign-off's extraction (+0.031 ns), the two buffers still
       over; the session then crashed after writing its database, because
       the script was edited while it ran
   * - fourth ECO round and the whole sign-off run
     - eco.tcl of 6f3b741 (drivers over their limit upsized), by hand, then
       the sign-off recipe's commands
     - see below

The committed flow (6f3b741 and later) makes a second and a third round on
sign-off's extraction, each with both fixes, so a clean checkout would not
repeat this sequence exactly. R8 is therefore not a single ``make signoff``
from a clean checkout, and the block is not signed off by it.

Placement and the clock tree
----------------------------

Placement matched the region trial to the last digit (WNS -0.055 ns, TNS -0.32
ns at slow with ideal clocks). The tree stage then gave the figures below,
against R7's tree on the same netlist without the regions and the balancing.

.. list-table::
   :header-rows: 1

   * - Clock tree stage, placement parasitics
     - R7
     - R8
   * - clk at the flip-flops, slow
     - 2.982 to 3.375 ns (spread 0.393)
     - 3.088 to 3.324 ns (spread 0.236)
   * - clk at the flip-flops, fast
     - 1.407 to 1.579 ns (spread 0.172)
     - 1.434 to 1.578 ns (spread 0.143)
   * - SRAM clock advance, slow and fast
     - 0.898 and 0.403 ns
     - 0.881 and 0.393 ns
   * - Buffers behind early gates, early leaves; moved gates, leaves
     - 24, none; none, none
     - 43, 22; 0, 5
   * - Hold cells after the tree
     - 48
     - 180
   * - Setup WNS and hold after repair
     - +0.107 ns, +0.026 ns
     - +0.097 ns, +0.030 ns

The worst path after the tree is still ``cir_tready`` into the enable of a
stream clock gate (+0.097 ns). The strip has shortened its wire, three
placement buffers instead of five, but the path keeps its depth of logic (2.08
ns from the pin) and the gate its early clock (0.97 ns before the mean
flip-flop), so design review RV-6 stays open. Global routing showed no
overflow (38% of the resources, against 31% in R7) and -0.443 ns of setup,
and the nominal extraction after detailed routing -0.271 ns, from ``u_cir0``'s
read register into the accumulator's adder and the stream's prefetch buffer.
The first ECO round brought that to +0.156 ns on its own extraction.

Sign-off
--------

The whole sign-off run on the fourth round's database ends in SIGNOFF FAIL
with 28 checks passed and five not applicable. ``slack`` fails alone:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 198 s
           fail setup/func/slow_1p08V_125C: -0.034123 ns (at least 0),
           u_engine.u_butterfly0.out1[5]$_DFF_P_/Q to
           u_engine.u_butterfly0.out_peak[10]$_SDFF_PN0_/D; 2 of 15443
           endpoints miss, by 0.03621 ns in all
   PASS  drc          3 of 3 items passed, 3160 s
   SIGNOFF FAIL katabatic_cir (not signed off): 28 passed; failed: slack

The failing path runs through about 30 cells of butterfly0's peak tracking,
with a ``nand3_1`` driving 51 fF at a 0.71 ns slew. The worst setup on
sign-off's extraction was -0.167 ns before the second round, -0.010 ns before
the third, +0.031 ns before the fourth and -0.034 ns after it, the last three
on this path. Sizing alone does not take it far enough, since the buffering
moves are barred in these rounds. The region packs
butterfly0 at about 0.70, and the two paths that missed at placement already
lay inside the butterflies.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6 (first freeze)
     - R8
   * - Setup at slow, hold at fast
     - +0.092 ns, +0.030 ns
     - -0.034 ns (2 endpoints), +0.030 ns
   * - Cell area at sign-off, wire length
     - 1,098,499 um\ :sup:`2`, 4.44 m
     - 1,087,590 um\ :sup:`2`, 4.92 m
   * - Power (workload, typical), IR drop
     - 93.2 mW, 0.17%
     - 97.8 mW, 0.25%
   * - clk spread at the flip-flops (our check)
     - 0.458 ns
     - 0.248 ns
   * - Operand file (our report)
     - 1,056 cells counted, read setup +2.514 ns
     - 5,918 cells, 183,073 um\ :sup:`2`, read setup +2.112 ns at slow,
       +5.213 ns at fast, hold +0.303 ns
   * - DRC, LVS, electrical, clocks, antennas
     - pass
     - pass

Our own checks all pass on R8: the scan shift on all eight chains, the
four-state reset, the operand-file report, the targets (skew 0.248 ns, every
SRAM clock pin at least 0.926 ns ahead of the mean flip-flop at slow) and the
floorplan. The placement report stopped on the routed database with a Tcl
error, because dbWire's length reached it as a bare pointer; it now counts
HPWL there too and passes, with the operand file 252 um from butterfly0 and
629 um from butterfly1, and the read nets 288 um long on average (1,885 um at
worst). The picture ``r8_opfile_placement.png`` shows the placed band with
the operand file in red and the butterflies' flip-flops in blue and green.

``make views`` then wrote the hand-off views from R8's database and sign-off's
extraction in about three minutes, and their check passes: each Liberty model
parses and has all 240 ports, and the clock-to-output of ``cir_tvalid`` is
1.535 ns at fast, 2.263 ns at typical and 3.538 ns at slow. The models were not
compared with flat timing of the routed block.

Not run or not judged: the kit's density rules (no metal fill), and a rebuild
of the final commit in one ``make signoff``.

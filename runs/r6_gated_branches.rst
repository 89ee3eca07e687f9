R6: gated branches balanced, and timing closed by the second ECO round
======================================================================

R5 passed ``electrical`` and missed setup on two endpoints, but its clock tree
clocked the loader's sample registers 0.506 ns before the mean of the port
registers, against sign-off's 0.5 ns. R6 reuses R5's synthesis, floorplan,
placement and scan, and changes the clock tree stage only:

* After the trees are built, the flip-flops' arrivals at slow are grouped by
  the clock gate above them. Each round puts a ``buf_8`` behind every clock gate
  whose flops arrive more than 0.1 ns before the mean flop, until none does.
  Four rounds added 64 buffers behind 24 gates, one to four each.
* Repair after the tree holds data slews to 0.9 ns, as placement repair does,
  and bars delay cells except for hold repair.

.. list-table::
   :header-rows: 1

   * - Clock tree stage, placement parasitics
     - R5
     - R6
   * - clk at the flip-flops, slow
     - 2.918 to 3.592 ns (spread 0.674)
     - 2.885 to 3.321 ns (spread 0.436)
   * - clk at the flip-flops, fast
     - 1.369 to 1.723 ns (spread 0.354)
     - 1.386 to 1.620 ns (spread 0.234)
   * - SRAM clock advance, slow and fast
     - 1.129 and 0.503 ns
     - 0.853 and 0.394 ns (at least 0.8 and 0.35)
   * - Delay cells above the flop tree
     - 1
     - 0
   * - Worst SRAM input hold, slow and fast
     - 0.243 and 0.113 ns
     - 0.063 and 0.036 ns
   * - Hold cells after the tree
     - 339
     - 284
   * - Setup WNS after repair
     - +0.044 ns
     - +0.104 ns

With the mean flop arrival 0.24 ns earlier, the SRAM spine alone gave enough
advance, so no delay cell went above the flop tree. After balancing, the
earliest 19 flops lie in two operand-file entries whose gates average out, and
the latest 11 sit on two leaf buffers of the free tree.

Routing and the ECO rounds
--------------------------

Global routing used 34.1% of the resources with no overflow. Detailed routing
with one antenna round took 27 minutes and ended with no violation.

.. list-table::
   :header-rows: 1

   * - Slow-corner setup WNS (ns)
     - R5
     - R6
   * - Global route
     - -0.089
     - -0.109
   * - Routed, nominal extraction
     - -0.058
     - +0.175
   * - After the first ECO round, nominal
     - +0.145
     - +0.224
   * - Sign-off after the first ECO round
     - -0.150 (2 endpoints)
     - -0.032 (1 endpoint)
   * - Sign-off after the second ECO round
     - not run
     - +0.092 (none missing)

The first ECO round added 284 tie cells in front of SRAM pins, 184 hold buffers
and rerouted 1,204 nets. Its sign-off run (every check but ``drc``, which was
stopped for the second round) passed everything except one setup endpoint::

   -0.0317  cir_tready -> u_engine.u_accumulator.beat_q[8]
            (an o21ai_1 drives 58 fF at a 0.90 ns slew, 0.78 ns)

The second ECO round (``make eco2``) repaired on sign-off's own extraction of
that database. It upsized 5 cells, added 2 hold buffers and rerouted 22 nets.

The whole sign-off run on the result ended in SIGNOFF PASS::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 3308 s
   figures: ... power_mw=93.187 period_ns=7.142 setup_slack_ns=0.091986 hold_slack_ns=0.030363 ...
   SIGNOFF PASS katabatic_cir: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first whole run on this database still had R4's slack, electrical and DRC
rows in the pending list. Those checks passed, so it would have failed on the
stale rows, and it was stopped. The rows were taken off and the run above
started afresh on the same database.

The closest paths at sign-off::

   +0.0920  cir_tready -> _196257_ (clock gate of the accumulator's prefetch)    setup, slow
   +0.0964  cir_tready -> u_engine.u_accumulator.beat_q[8]                       setup, slow
   +0.1313  u_engine.u_butterfly1.out0[21] -> u_engine.u_butterfly1.out_peak[8]  setup, slow
   +0.0304  u_engine.u_opfile.g_half[1].g_entry[9].value[9] -> ...g_entry[11].value[9]  hold, fast

Shift mode has 24.4 ns of setup slack at slow and the same hold paths. Static
drop is 0.158% on VDD and 0.168% on VSS, power 93.2 mW on the workload at
typical. DRC ran the main and extra decks (862 rules) in 55 minutes without a
marker. The kit's density rules did not run: the block has no metal fill.
LVS compared 182,900 instances, 67,889 nets and 242 ports without a fault.

Our own checks ran after it in the same ``make signoff``. The scan shift
passes on all eight chains (7,403 flip-flops). The four-state reset simulation
and the floorplan check pass. The operand file has 1,056 cells and 66,015 um2,
and its read paths into the multipliers have 2.514 ns of setup slack at slow,
5.291 ns at fast and 0.091 ns of hold slack at fast. The clock target check
fails one item, the flip-flop skew of clk at slow::

   info insertion delay of clk at slow over 6931 flip-flops: 3.029 to 3.487 ns, mean 3.223 ns
   FAIL flip-flop skew of clk at slow 0.458 ns (at most 0.30)

Every SRAM clock pin is between 0.895 and 2.506 ns ahead of the mean flip-flop.
The skew is close to R4's 0.435 ns. The balancing removed the gated branches'
lag, but the free tree itself spreads over about 0.35 ns, with a few leaf
buffers at either end. It stays in ``signoff/pending``.

How the run was made
--------------------

R5 and R6 were built stage by stage rather than in one ``make signoff`` from
an empty build. R6's build took R5's synthesis, floorplan, placement and scan,
whose stamps matched the R6 commit, so make started at the clock tree. The
second ECO round and the sign-off ran in a clone at the same commit, on a copy
of R6's build. The picture is ``r6_routed.png``, after the second round.

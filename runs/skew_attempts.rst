Clock skew: balancing late gates and leaves after the tree
==========================================================

Our target for clk is a spread of at most 0.30 ns over the flip-flops at slow,
and R6's tree stage gave 0.436 ns. The tree step was run alone, with four
threads, on R6's scan database, once unchanged and once per attempt. Each result
was judged by ``scripts/check_targets.tcl`` on the tree database and by the
step's own clock report. Repair was run once, on the kept tree, and routing
not at all.

Cause
-----

The unchanged tree reproduced R6: 2.885 to 3.321 ns, mean 3.070. Sorting the
flops by their leaf nets showed that the two ends are caused by different
things:

* Seven clock gates came out 0.14 to 0.18 ns late on average, among them the
  gates ``_196269_``, ``_196270_`` and ``_196279_`` and operand-file entry 11.
  The balancing rounds only add delay, so nothing corrected them. The tree
  builder puts the gates on a tree of their own (clusters up to 1617 um
  across) and balances them with delay buffers against the flop tree, but
  it misjudges the subtrees below the gates by up to 0.25 ns. The shadow
  gate's clock pin is 800 um from its driver.
* In the free tree, leaf buffer ``clkbuf_leaf_339`` sits at the far end of a
  764 um branch net. Its input arrives 0.13 ns after the other leaf inputs and
  its stage takes 0.23 ns against the usual 0.13, so its flops arrive at
  3.298 ns. Six flops hang straight on branch nets of 300 to 800 um, one level
  short, at 2.946 to 2.976 ns. Without these, the free tree spans 3.008 to
  3.177 ns (1st to 99th percentile).
* The earliest flops are two single-flop leaves of the shadow gate
  (2.885 ns) and the operand-file entries, which the existing rounds raise
  only to 0.1 ns below the mean.

Attempts
--------

1. Gate clusters by location: ``-macro_clustering_max_diameter 100`` for the
   gates' tree (``clock_gate_cluster_diameter``). The gates' tree got one
   level deeper, the mean moved 0.125 ns later, one delay cell went in for
   the SRAM advance, and ``_196279_`` was still the latest. Spread 0.503 ns.
   The setting stays empty.
2. Late gates moved (``clock_gate_retap``): in the same rounds as the early
   buffers, the clock pin of a gate that is late by more than 0.1 ns moves to
   the clock net of the ungated tree within reach whose driver arrives closest
   to the pin's arrival less the lateness. Six gates moved and most of the late
   gated tail was gone, but the free-tree leaf and the shadow leaves still set
   both ends. Spread 0.421 ns.
3. Leaf nets balanced (``clock_leaf_balance``): the same test, done per leaf
   net after the gate rounds. Early flops get a ``buf_8`` in front of them (only
   the flops, not their sibling leaf buffers), and the input of a late leaf
   buffer moves to an earlier net of its own branch, gated or free. Spread
   0.355 ns, with the late gates now at the top end.

Attempts 2 and 3 together gave 0.286 ns (0.300 in the check, right at the
limit). Leaf 339 and gate ``_196271_`` had found no net within the 150 um
reach.
With a reach of 300 um, seven gates and 18 leaf buffers moved, 64 and 31
buffers went in, and the spread came to 0.230 ns. A threshold of 0.08 ns
instead of 0.1 gained 9 ps more, but needed 201 leaf moves, so we keep 0.1.

.. list-table:: Tree stage, placement parasitics, judged on R6's scan database
   :header-rows: 1

   * - Run
     - clk at slow (ns)
     - Spread slow / fast
     - Check (ns)
     - SRAM advance slow / fast
     - Clock buffers
     - Delay cells
   * - Unchanged
     - 2.885 to 3.321, mean 3.070
     - 0.436 / 0.234
     - 0.458 fail
     - 0.853 / 0.394
     - 1,904
     - 0
   * - 1 gate clusters
     - 3.010 to 3.513, mean 3.195
     - 0.503 / 0.241
     - 0.528 fail
     - 0.858 / 0.383
     - 1,831
     - 1
   * - 2 late gates
     - 2.885 to 3.306, mean 3.067
     - 0.421 / 0.238
     - 0.442 fail
     - 0.851 / 0.394
     - 1,904
     - 0
   * - 3 leaves
     - 2.966 to 3.321, mean 3.071
     - 0.355 / 0.185
     - 0.373 fail
     - 0.855 / 0.395
     - 1,937
     - 0
   * - 2 and 3
     - 2.957 to 3.243, mean 3.068
     - 0.286 / 0.181
     - 0.300 pass
     - 0.852 / 0.394
     - 1,933
     - 0
   * - 2 and 3, 300 um reach
     - 2.960 to 3.190, mean 3.068
     - 0.230 / 0.138
     - 0.241 pass
     - 0.852 / 0.393
     - 1,935
     - 0

The check reads late-derated arrivals, so its figures run 5% above the
report's (mean 3.221 against 3.068 ns). Its SRAM rows all passed, the closest
being ``u_bank3`` at 0.894 ns ahead of the mean flop, against 0.896 unchanged.
In the last run the ends are now borderline groups at the threshold: two
single-flop branch leaves at 2.960 and 2.964 ns, and the leaves of gates
``_196268_`` and ``_196265_`` at up to 3.190 ns. Going below that would take a
smaller threshold, and with stages of 0.1 to 0.2 ns that mostly adds moves.

Repair on the kept tree
-----------------------

The repair step was run once, on the tree of the last run, and compares with
R6's repair as follows (placement parasitics):

.. list-table::
   :header-rows: 1

   * - After repair
     - R6
     - Late gates and leaves moved
   * - clk at the flip-flops, slow
     - 2.885 to 3.321 ns (spread 0.436)
     - 2.937 to 3.190 ns (spread 0.253)
   * - Hold cells
     - 284
     - 237
   * - Setup WNS
     - +0.104 ns
     - +0.070 ns
   * - Worst hold, fast
     - +0.030 ns
     - +0.025 ns
   * - Worst SRAM input hold, slow and fast
     - 0.063 and 0.036 ns
     - 0.063 and 0.036 ns

The worst setup path is still ``first_symbol -> sat_cir_add[0]``, and the
``cir_tready`` paths to the clock gates ``_196257_`` and ``_196259_`` lost
about 0.03 ns. Repair moved the earliest flop from 2.960 to 2.937 ns; we have
not looked into why.

Not checked
-----------

The fast corner is reported but not judged by the check. The moved clock
pins add clock wires of up to 300 um that the tree builder did not plan,
and their slews were not looked at on their own. Routing, the ECO rounds
and sign-off were not run, so port register skew and the routed spread
are still open.

On sign-off's extraction (R8 and R9)
------------------------------------

The attempts above were judged on placement estimates, as was R8's 0.248 ns
on its final database. Read on sign-off's extraction of that database, the
spread was 0.433 ns, and both ends lay in the operand file (entry 9 of half 1
at 2.553 ns, entry 4 at 2.986 ns). Walking both clock paths stage by stage
showed the cause: the platform estimates clock wires at 2.49 ohm/mm, four
times Metal4's and Metal5's, where the router takes the long clock nets. The
estimate put 0.56 ns on the trunk into the band where the extraction has
0.29 ns, and 0.43 ns on one long leaf branch where it has 0.25, while chains
of buffers with short wires read alike in both. The balancing had evened out
wire delay that the routed tree does not have. With Metal4's RC for clock
wires, the same database read 0.397 ns, close to the extraction.

4. Calibrated estimate (``clock_estimate_layer``): the tree stage estimates
   clock wires with Metal4's RC, so that the tree builder and the balancing
   rounds see the routed tree's delays. In R9 the tree stage gave a spread
   of 0.343 ns at slow (2.897 to 3.240 ns) and 0.195 ns at fast, with 18
   buffers behind early gates, 12 in front of early leaves and 9 late leaves
   moved. The SRAM advance came out at 1.057 ns (slow) and 0.482 ns (fast),
   since the first delay cell above the flop tree left it at 0.847 ns, 3 ps
   short of the flow's aim of 0.85, and the second added 0.19 ns.
   On sign-off's extraction of R9's final database the check read 0.380 ns
   (2.948 to 3.328 ns), against 0.433 ns in R8: better, but over 0.30.
   The clock pin ECO that followed put a ``buf_8`` in front of
   ``align_left``, which had 308 ps of slew 1,276 um from its leaf buffer;
   that flop then became the latest, and the check read 0.403 ns (2.949 to
   3.352 ns). The row stays on the pending list.

Attempt 5: a clock ECO on sign-off's extraction (R10)
-----------------------------------------------------

Every estimate before routing missed the routed tree by tens of ps, so the
fifth attempt balances the routed tree itself, on sign-off's extraction, in
the clock ECO stage, which now runs after the final stage and ahead of the
three timing ECO rounds, so that they repair what the moved clock edges do
to setup and hold (``flow/clock_eco.tcl``). The trials ran on R9's databases:
a and b on its final database, c to e from its routed database through the
new stage (placement, the tree and routing of a clean build are the same to
the byte, as the clean rebuild of R9 showed), each judged by our targets
check on sign-off's extraction after the first timing ECO round.

R9's arrivals on the extraction (our targets check, derated) lay between
2.949 and 3.352 ns around a mean of 3.146 ns. The early end was a few flops
hung straight on branch nets of the free tree and the leaves of some gated
branches (the accumulator's delay line, a sequencer gate, operand-file entry
1 of half 1). The late end was the free tree's west branch under
``clkbuf_3_3_2_clk_regs``, which the tree had placed 250 um north of its
driver and 120 to 210 um above its loads; its leaves over butterfly0 and the stream
output ran up to 3.328 ns. Beyond them lay ``align_left`` behind the clock pin
ECO's buffer.

.. list-table:: Trials on R9, targets check on sign-off's extraction
   :header-rows: 1

   * - Trial
     - Edits
     - Spread at slow
   * - a: late leaves moved to an earlier net, early ones buffered, on
       R9's final database
     - 8 leaf buffers moved, 7 early groups buffered
     - 0.387 ns: the moved leaves loaded their new nets, whose other leaves
       then came 0.08 ns later (3.023 to 3.410 ns)
   * - b: early flops only, below a window of 0.26 ns hung from the latest
       flop, on R9's final database
     - 80 early groups buffered (343 flops)
     - 0.325 ns, 3.045 to 3.370 ns; without ``align_left`` (still behind its
       buffer) 0.277 ns
   * - c: the stage from R9's route, ``align_left`` moved to the nearest leaf
       of its clock gate at its level
     - 1 pin moved 338 um from its new driver, 87 early groups buffered
     - 0.351 ns: the new leaf drove only a dummy load, so ``align_left``
       came first (2.973 ns)
   * - d: as c, the moved pin buffered too when its new driver lies below
       the window
     - 1 pin moved, 87 groups buffered
     - 0.323 ns: the leaf that ``align_left`` left now drove a short wire,
       and its four flops came first (3.002 ns); every other flop lay within
       0.280 ns
   * - e: as d, and the flops left on such a net buffered when they lie
       below the window's middle
     - 1 pin moved, 88 groups buffered (388 flops)
     - 0.281 ns after the first ECO round, 3.044 to 3.325 ns; 0.279 ns on the
       final database after the third round (3.044 to 3.323 ns)

A buffer in front of a group delays it by 0.10 to 0.14 ns at slow. The
window is 0.26 ns on the stage's own arrivals, which are not derated, so
about 0.27 ns on the check's.

Trial e went into the flow (1e6c29a to 43a5c5d). On the final database the
stage's buffers and moved pin stand as above, the SRAM clocks run at least
1.20 ns ahead of the mean flip-flop at slow in our check, and the three ECO
rounds that follow closed setup at +0.031 ns and hold at +0.034 ns on
sign-off's extraction (our own STA session), against +0.015 ns and
+0.011 ns in R9. R10 is the clean run of this flow (run record R10). The
late end is still the west branch under ``clkbuf_3_3_2_clk_regs``; moving
that buffer back between its driver and loads is the next step if the
window must shrink.

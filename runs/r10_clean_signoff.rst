R10: clock ECO on sign-off's extraction, and one make signoff from a clean checkout
===================================================================================

R9 reached SIGNOFF PASS but was assembled in one clone over three attempts,
and our targets check failed on the clock skew at the flip-flops (0.403 ns at
slow against 0.30). R10 balances the routed clock tree on sign-off's
extraction, and is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout, with the thread count pinned at 8 (``flow/settings.tcl``).

Clean rebuild of R9
-------------------

First, the commit that closed R9 (1a0f19e) was built from a clean clone with an
empty build folder by one ``make signoff SIGNOFF_FLAGS=--record``. It took
3 h 33 min, with other runs beside it. The placed, scanned, clock tree and
routed databases came out equal to R9's byte for byte, and so did the first
ECO round's figures. Sign-off ended in SIGNOFF PASS (30 passed; frozen, levels
and faults not applicable, and ``record`` not applicable in a recording run),
and the figures it wrote to ``runs/signoff.csv`` equalled R9's, so the file
did not change. Our targets check failed as in R9 (0.403 ns), and every other
own check passed. The flow repeats exactly at a pinned thread count, which the
rest of this record rests on.

Clock ECO
---------

The clock ECO stage (``flow/clock_eco.tcl``) now runs after the final stage
and ahead of the three timing ECO rounds, on sign-off's extraction of the
routed database, so that the rounds repair what its moved clock edges do to
setup and hold. It does two things:

* A register clock pin with more than 250 ps of slew moves to the nearest
  clock net of its own clock gate whose driver arrives within 0.1 ns of its
  old driver and has room under the fanout limit of 8; a pin more than
  400 um from its driver after that gets a ``buf_8`` halfway, and one that
  found no net a ``buf_8`` beside it, as in R9. In R10, ``align_left`` moved
  from the gated leaf 1,276 um away to another leaf of the same gate, 338 um
  away, which drove only a dummy load.
* A window of 0.26 ns on the stage's own arrivals at slow (not derated) is
  hung from the latest flip-flop. On each clock net, the flip-flops below it
  get one ``buf_8`` between them and the net's driver, which delays them by
  0.10 to 0.14 ns. A moved pin whose new driver lies below the window joins
  them, and so do the flip-flops below the window's middle on a net that a
  moved pin left, since that net then drives a shorter wire.

The trials that led to this, on R9's databases, are in the skew record
(attempt 5). In R10 the stage read 2.817 to 3.181 ns over 7,031 flip-flops,
buffered 88 groups (388 flip-flops), moved one pin, and rerouted 702 nets with
one antenna repair.

.. list-table:: ECO rounds after the clock ECO (setup at slow, hold at fast)
   :header-rows: 1

   * - Round
     - Parasitics
     - Before
     - After, on the round's own parasitics
   * - 1
     - nominal extraction
     - -0.334 ns, -0.041 ns
     - -0.004 ns, +0.030 ns
   * - 2
     - sign-off's
     - -0.265 ns, +0.031 ns
     - +0.183 ns, +0.028 ns (nominal)
   * - 3
     - sign-off's
     - -0.110 ns, +0.029 ns
     - +0.301 ns, +0.030 ns (nominal)

R9's rounds started from -0.338 ns and -0.040 ns, so the delayed flip-flops
cost the rounds little.

Trial run and views
-------------------

Since the flow repeats to the byte, the new stages were first run in a clone
on a copy of R9's routed database (the trial run, at 43a5c5d): the final
stage, the clock ECO, the three rounds and the views. The views' models came
within +0.003 ns of the flat block at every corner (``scan_out[2]``), and were
committed (1dbd849) with the skew row taken off the pending list. A sign-off
run at the release bars on the trial's database then passed every check but
``record``, which compared with R9's figures in ``runs/signoff.csv`` and found
5,706 excepted endpoints against 5,708; every own check passed.

R10
---

R10 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
1dbd849 with an empty build folder, started at 07:33 with nothing else
running for most of it (the trial's sign-off runs and CI overlapped the first
two hours). Its placed, scanned, clock tree and routed databases equal R9's
byte for byte, its clock ECO made the trial's edits, and its final database
and views equal the trial's; the GDS differs in 2,436 bytes from the
header's date on, which we take for the stream's time stamps and did not
check further. When this record was committed, sign-off had passed 29
checks and was still running the DRC's extra rule parts (over 30 minutes,
against 14 for the whole DRC in the trial's release-bar run, which leaves
those parts out). The run's verdict, our own checks after it and its
``runs/signoff.csv`` were not seen, so R10 does not yet meet our definition
of signed off. Three of our own checks were run by hand on R10's database
and its sign-off extraction while the DRC ran, and passed: the targets check
(skew 0.279 ns, every SRAM clock at least 1.20 ns ahead), the port register
check and the floorplan check. The figures below are the trial's, on the
same database, where every own check passed.

.. list-table:: R9 and R10 at sign-off
   :header-rows: 1

   * - Figure
     - R9
     - R10
   * - Setup at slow, hold at fast
     - +0.015 ns, +0.011 ns
     - +0.031 ns (butterfly0 peak tracking), +0.034 ns
       (``beat_data[28]`` into ``steer_source[5]``'s scan input)
   * - Flip-flop skew of clk at slow, our check (derated)
     - 0.403 ns
     - 0.279 ns (3.044 to 3.323 ns)
   * - Sign-off's clock skew figure (not a bar)
     - 0.384 ns
     - 0.266 ns
   * - Worst register clock slew at typical
     - 103 ps
     - 121 ps (``delay[6]``, behind the stage's buffer; limit 150)
   * - Port register skew, clk at slow
     - 0.171 ns
     - 0.166 ns (limit 0.5)
   * - Power, IR drop
     - 99.4 mW, 0.243%
     - 99.6 mW, 0.243%
   * - Cells: logic, with buffers, flip-flops
     - 43,119, 53,094, 7,503
     - 43,119, 53,094, 7,503
   * - Cell area at sign-off
     - 1,094,905 um2
     - 1,096,959 um2
   * - Wire length
     - 4,899,790 um
     - 4,902,252 um
   * - DRC, LVS
     - clean (590 rules), clean
     - clean (590 rules), clean
   * - Coverage, mutants
     - 99.3% / 98.4%, 26 of 30 and 18 of 20
     - 99.3% / 98.4%, 26 of 30 and 18 of 20

The operand file report reads 6,025 cells and 183,792 um2, read paths
+2.145 ns at slow and +5.225 ns at fast, hold +0.309 ns at fast; the placement
report puts the operand file 226 um from butterfly0 and 714 um from
butterfly1. The SRAM clocks run at least 1.20 ns ahead of the mean flip-flop
at slow in our check.

Not run or not checked
----------------------

The kit's density rules (no fill is drawn), timing with fill and the chip top
with two copies were not run. The clock ECO's window leaves 21 ps to the
target; its late end is the west branch of the free tree under
``clkbuf_3_3_2_clk_regs``, placed 120 to 210 um above its loads, which the stage does
not move. The stage's arrivals before its edits come from the extraction, but
the delay that a buffer adds is taken from the trials, not computed.

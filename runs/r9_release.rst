R9: port register, calibrated clock estimate and release views
==============================================================

R9 builds the RTL with the CIR stream's port register (RV-6) and the flow with
three changes made for it: the clock tree stage estimates clock wires with
Metal4's RC, the ECO rounds on sign-off's extraction buffer slow drivers that
have no larger size, and ``make signoff`` writes the hand-off views before the
sign-off run, which holds the committed LEF and Liberty models to them.

How it ran
----------

``make views`` ran in a clean clone with an empty build folder and 8 threads,
in three attempts. In the first, the clone was brought forward while the run
went on, each time before the stages that the new commits touched had
started; a stage only reruns when the content of its inputs changes. The
third attempt ran from 03cd82d with nothing changed under it up to the third
ECO round; its views ran at c791947, whose only change is to the views' rules.
The views were then committed (8c9135e), the figures recorded (7292d90), and
the release run made at 7292d90 in the same clone. No later commit changes a
file that the flow or sign-off reads.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit at start
     - Outcome
   * - 1
     - 617a060, brought to 9032212 during placement (clock estimate) and to
       8743c54 and da30453 before the views (model constraints, comparison,
       chain order)
     - global route stopped with one overflow on Metal5 next to cir0
       (capacity 20, usage 21)
   * - 2
     - 37d24c6 (Metal5 adjustment 0.10)
     - placement ran again, since the settings file is an input of every
       stage after the floorplan, and matched attempt 1 to the last digit;
       global route had no overflow but read WNS -2.092 ns, and was stopped
       during detailed routing
   * - 3
     - 03cd82d (adjustments 0.5, 0.35, 0.1, 0.1)
     - to the views: placement 1,328 s, scan 68 s, clock tree 361 s and
       317 s, global route 131 s, detailed route 1,870 s with one antenna
       repair, first ECO round 794 s, the second and third 532 s and 964 s;
       the views' first attempt stopped on a folder fault of the makefile,
       fixed in c791947 before they were built

In attempt 2 every one of the worst paths ran from the sequencer's state into
the stream's beat register through one net of 450 um, from ``wire24302``
under cir0 to ``place17282`` beside it. Global routing had sent it west round
the whole code0 and cir0 row through the die's margin and back, 4 mm of
guides, so that its ``buf_8`` took 1.84 ns into 611 fF. Three settings were
then tried on the clock tree database, global route alone:

.. list-table::
   :header-rows: 1

   * - Adjustments, Metal2 to Metal5
     - Overflow
     - Usage
     - That net's guides
     - WNS at slow
   * - 0.65, 0.5, 0.15, 0.10 (attempt 2)
     - 0
     - 40.7%
     - 4,010 um
     - -2.092 ns
   * - 0.65, 0.35, 0.15, 0.10
     - 0
     - 34.5%
     - 1,548 um
     - -0.716 ns
   * - 0.5, 0.35, 0.1, 0.1
     - 0
     - 32.1%
     - 670 um
     - -0.540 ns

The last went into the flow. R8's global route had read -0.443 ns.

Clock tree
----------

With clock wires estimated at Metal4's RC, the tree stage read a spread of
0.343 ns at slow and 0.195 ns at fast (R8, on the old estimate: 0.236 and
0.143 ns, which the extraction then read as 0.433 ns at slow). The SRAM clock
advance needed two delay cells above the flop tree, since the first left it
3 ps short of the flow's 0.85 ns at slow, and came out at 1.057 ns and
0.482 ns. Repair after the tree gave setup +0.101 ns and hold +0.033 ns with
126 hold cells.

On sign-off's extraction of the final database our targets check reads a
flip-flop spread of 0.380 ns at slow (2.948 to 3.328 ns, from
``u_accumulator.g_memory[0].read_value[21]`` to ``u_butterfly0.x_re[3]``),
against 0.433 ns in R8, and every SRAM clock at least 1.200 ns ahead of the
mean flip-flop. The skew stays on the pending list.

ECO rounds
----------

.. list-table:: Worst slack before and after each round
   :header-rows: 1

   * - Round
     - Parasitics
     - Setup at slow before
     - Hold at fast before
     - Repairs
     - Nets rerouted
   * - 1
     - nominal extraction
     - -0.338 ns
     - -0.040 ns
     - 284 SRAM tie cells, 2 slew buffers, 33 resized, 60 hold buffers
     - 761
   * - 2
     - sign-off's
     - -0.256 ns
     - +0.032 ns
     - 71 resized, 44 pin swaps, 6 slow drivers buffered
     - 463
   * - 3
     - sign-off's
     - -0.125 ns
     - +0.030 ns
     - 13 resized, 20 pin swaps, 2 slow drivers buffered
     - 98

Every round's failing endpoints were the peak tracking of butterfly0
(``out1`` to ``out_peak``), about 30 cells deep. On sign-off's extraction of
the third round's database setup is +0.0145 ns at slow and hold +0.010 ns at
fast, met with little to spare; the rounds judge their own result only on
the nominal extraction, which read +0.295 ns after the third.

Port register
-------------

``cir_tready`` reaches 52 port registers and flags through at most five logic
cells (``scripts/check_port_register.tcl``), and has +0.331 ns at slow on
sign-off's extraction, against +0.222 ns into a clock-gate enable in R8.

Views
-----

The views were written from the final database and a parasitics-only sign-off
run of it. Each Liberty model came within +0.003 ns of the flat block's port
slacks at its corner (``scan_out[2]``), against a tolerance of 10 ps. The
view check passed: fast clock-to-output of ``cir_tvalid`` 1.684 ns against
3.866 ns at slow (0.44). The LEF and the models were committed (8c9135e), and
the release run's ``rebuilt`` check found them equal to the built ones.

Sign-off
--------

Sign-off refuses to record figures in a release run, so ``runs/signoff.csv``
was written first by ``signoff run --record --only`` with the checks that
give the main figures (bench, size, placement, routing, power, slack,
constrained, exceptions) on the same database, and committed. Each release
run was ``make signoff SIGNOFF_FLAGS=--release`` in the same clone, which found
every stage up to date and ran the whole sign-off and our own checks.

The first release run, at 7292d90, took 19 minutes and ended in SIGNOFF FAIL
with 30 checks passed. Only ``clocks`` failed, on one pin::

    FAIL  clocks       14 of 16 items passed, 346 s
        fail slew/func/typ_1p20V_25C: 241.6 ps (at most 150),
        u_engine.u_accumulator.align_left$_DFFE_PN1P_/CLK; 1 of 7503 pins over

The tree had left ``align_left`` 1,276 um east of its leaf buffer, on a gated
net whose six other sinks lie within 450 um of it: 308 ps of slew at slow,
242 ps at typical and 201 ps at fast, where the next worst register clock
pin had 202 ps at slow. The flow's ECO rounds do not look at clock nets. A
stage was added after the third round (``flow/clock_eco.tcl``, 42cd367): on
sign-off's extraction of all three corners, each register clock pin over
250 ps of slew gets a ``buf_8`` beside it, and the touched nets are routed
again. In R9 it buffered that one pin and rerouted 11 nets, with one antenna
repair. Afterwards the worst register clock pin read 158 ps at slow, setup
+0.015 ns at slow and hold +0.018 ns at fast on the extraction (our own STA
session). The views were written again and committed (2830ae2), the figures
recorded again, and the release run repeated.

The second release run, at f36192c, took 17 minutes and ended in SIGNOFF
PASS::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        39 of 39 items passed, 180 s
    PASS  clocks       16 of 16 items passed, 294 s
    PASS  ir           2 of 2 items passed, 583 s
    PASS  lvs          12 of 12 items passed, 748 s
    PASS  drc          3 of 3 items passed, 809 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS katabatic_cir: 31 passed; not applicable: frozen, levels, faults

.. list-table:: R9 at sign-off
   :header-rows: 1

   * - Figure
     - R8
     - R9
   * - Setup at slow, hold at fast
     - -0.034 ns, +0.030 ns
     - +0.015 ns, +0.011 ns
   * - Worst register clock slew at typical
     - not recorded
     - 103 ps (limit 150)
   * - Port register skew, clk at slow
     - not recorded
     - 0.171 ns (limit 0.5)
   * - Power, IR drop
     - 97.8 mW, 0.25%
     - 99.4 mW, 0.243%
   * - Cells: logic, with buffers, flip-flops
     - 42,702, 52,610, 7,403
     - 43,119, 53,094, 7,503
   * - Die
     - 3,188,793 um2
     - 3,205,315 um2
   * - Coverage, mutants
     - 99.3% / 98.4%, 26 of 30 and 18 of 20
     - 99.3% / 98.4%, 26 of 30 and 18 of 20

Our own checks after it: scan shift, four-state reset, the operand-file
report (6,025 cells, 183,792 um2; read paths +2.143 ns at slow, +5.221 ns at
fast, hold +0.291 ns), the floorplan check, the placement report (operand file
226 um from butterfly0, 714 um from butterfly1) and the port register check
passed. The targets check failed on the flip-flop skew, 0.403 ns at slow
against 0.30 (the clock pin ECO's buffer made ``align_left`` the latest), so
``make signoff`` exited with an error and the block is not signed off by our
own definition. The row stays on the pending list; its text was brought to
the final figure after the run, a change that sign-off does not judge.

Not run or not checked: the kit's density rules (no fill is drawn), timing
with fill, the chip top with two copies, and a clean clone of the final
commit end to end in one command: R9's build went through three attempts,
with the views and the clock pin ECO added while it ran.

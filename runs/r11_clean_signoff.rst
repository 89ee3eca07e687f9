R11: one make signoff from a clean checkout, with antenna areas on the abstract
==============================================================================

R11 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
b81c83e with an empty build folder and the thread count pinned at 8
(``flow/settings.tcl``), on a new machine of the same kind. The only change
from R10's commit (1dbd849) that the build sees is the abstract LEF: the views
stage now adds to every signal pin the gate and diffusion areas that its net
reaches inside the block (integration notes, Hand-off views), and the LEF
committed under ``views/`` was regenerated with it. The RTL, constraints,
flow stages before the views and the Liberty models are those of R10.

Run
---

Started at 13:25 with nothing beside it but one CI run of the same commit
(``.ci/run`` with an empty HOME in another clean clone, which passed in
69 minutes). Stage times, from the run's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan
     - 94 s, 862 s
   * - placement, scan
     - 3,129 s, 175 s
   * - clock tree (two steps)
     - 849 s, 659 s
   * - routing (global, detailed)
     - 292 s, 3,146 s
   * - final, clock ECO
     - 105 s, 1,717 s
   * - ECO rounds 1 to 3
     - 1,585 s, 2,029 s, 1,483 s
   * - views
     - 886 s
   * - sign-off and our own checks
     - about 1 h 40 min (the DRC 5,718 s); the whole run 6 h 24 min

The flow took 4 h 45 min to the views, against about 2 h 45 min on the machine of
R10; the stages and their order are the same, and no stage's thread count
changed, so we take the difference for the machine's and did not look further.

Equal to R10
------------

R10's build was lost with its machine, so R11 was compared with what R10's
record and the committed files hold, not with R10's databases:

* The clock ECO and the rounds read the same figures before each round
  (setup at slow, hold at fast): -0.334 ns and -0.041 ns before round 1 on the
  nominal extraction, -0.265 ns and +0.031 ns before round 2 and -0.110 ns and
  +0.029 ns before round 3 on sign-off's.
* The three Liberty models and the abstract LEF that ``make views`` built are
  equal to the byte to the committed ones (R10's models, and the LEF with
  antenna areas written on R10's database); each model comes within +0.003 ns
  of the flat block at its corner (``scan_out[2]``).
* The layout picture is equal to the byte to R10's.

Sign-off and our own checks
---------------------------

Sign-off ended in SIGNOFF PASS: 30 checks passed, with frozen, levels and
faults not applicable and ``record`` not applicable in a recording run, which
wrote its 14 figures to ``runs/signoff.csv``. The figures equal R10's trial:
setup +0.031 ns at slow and hold +0.034 ns at fast, 53,094 cells after
synthesis, cell area 1,097,000 um2, wire length 4,902,300 um, 99.6 mW. The
DRC passed with its main and extra rule parts (density not run), and LVS
passed.
``make signoff`` then ran our own checks, each of which passed, and exited 0.

Our own checks, as ``make signoff`` ran them after sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.py``
     - passed: 7,503 flip-flops in eight chains shifted, 4,052 cycles
   * - ``scripts/fourstate_reset.sh``
     - passed: outputs known 2,097 ``clk`` and 299 ``ring_clk`` cycles
       after reset
   * - ``scripts/opfile_report.tcl``
     - passed: 6,025 cells, 183,792 um2; read paths into the operand
       registers +2.145 ns at slow and +5.225 ns at fast, hold +0.309 ns at
       fast, on sign-off's extraction
   * - ``scripts/check_targets.tcl``
     - passed: flip-flop skew of ``clk`` at slow 0.279 ns (at most 0.30);
       every SRAM clock at least 1.204 ns ahead of the mean flip-flop at slow
   * - ``scripts/check_floorplan.tcl``
     - passed on the placed database
   * - ``scripts/opfile_placement.tcl``
     - passed: operand file 225.6 um from butterfly0 and 714.1 um from
       butterfly1; 128 read nets, 62,411 um in all
   * - ``scripts/check_port_register.tcl``
     - passed: ``cir_tready`` reaches 52 port registers and flags through
       at most 5 logic cells

Not run or not checked
----------------------

As in R10: the kit's density rules (no fill is drawn), timing with fill, and
the chip top with two copies were not run, and the top's antenna check has not
been run on the abstract's antenna areas. The GDS was not compared with R10's,
which is gone.

R15: one clean sign-off of the mended RTL on the fixed outline
==============================================================

R15 is the clean run that R14 fell short of. It is one ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of 609d638 on an empty build
folder, with the thread count pinned at 8. That commit holds R14's views
(1a33d71), and no stage input has changed since c38b60d, so the run had to
repeat R14 from the RTL, and it did.

Build
-----

Every stage ran from the RTL. The databases of placement, scan, the clock
tree and routing are byte for byte those of R13's clean build, and the final
database after the ECO rounds is that of R14's development build. The views
that ``make views`` built equal the committed LEF and Liberty models, so
sign-off's ``rebuilt`` check compared like with like.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, placement, scan
     - 39 s, 294 s, 1,015 s, 44 s
   * - clock tree, routing
     - 469 s, 1,244 s
   * - final, clock ECO first and second pass
     - 34 s, 1,247 s, 1,010 s
   * - ECO rounds 1 to 3
     - 727 s, 854 s, 544 s
   * - ECO round 4 (sign-off's checks only)
     - about 80 s
   * - views and their checks
     - about 450 s
   * - sign-off and our own checks
     - about 47 min (the DRC 2,711 s)

The whole run took 3 h 1 min, from 21:46 to 00:47 UTC on this machine, and
exited 0. The GDS differs from R14's only in the dates that its records
carry, and the layout picture is the same file as R14's.

The rounds on sign-off's extraction behaved as in R14:

.. code-block:: text

   build/eco2: sign-off's extraction, slack and electrical checks
   FAIL  slack        38 of 39 items passed, 80 s
   build/eco3: sign-off's extraction, slack and electrical checks
   FAIL  slack        38 of 39 items passed, 82 s
   build/eco4: sign-off's slack and electrical checks pass, so this round repairs nothing

Sign-off and our own checks
---------------------------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        39 of 39 items passed, 158 s
   PASS  lvs          12 of 12 items passed, 645 s
   PASS  mutants      2 of 2 items passed, 686 s
   PASS  drc          3 of 3 items passed, 2711 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=6533 synth_cells=53156 die_area_um2=3.2053e+06
            core_area_um2=3.0087e+06 cell_area_um2=1.1207e+06
            wire_length_um=4.7726e+06 power_mw=107.12 period_ns=7.142
            setup_slack_ns=0.048073 hold_slack_ns=0.027036
            timed_endpoints=35712 exceptions=10 excepted_endpoints=5836
            max_delays_ns=191.43
   SIGNOFF PASS katabatic_cir: 30 passed; not applicable: frozen, levels, faults, record

Its 14 figures equal R14's, so ``runs/signoff.csv`` is unchanged.

Our own checks, as ``make signoff`` ran them after sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.py``
     - passed: 7,568 flip-flops in eight chains shifted, 4,052 cycles
   * - ``scripts/fourstate_reset.sh``
     - passed: outputs known 2,097 ``clk`` and 299 ``ring_clk`` cycles
       after reset
   * - ``scripts/opfile_report.tcl``
     - passed: 5,777 cells, 181,070 um2; read paths into the operand
       registers +2.787 ns at slow and
       +5.368 ns at fast, hold +0.384 ns at fast, on sign-off's extraction
   * - ``scripts/check_targets.tcl``
     - passed: flip-flop skew of ``clk`` at slow 0.292 ns (at most 0.30);
       every SRAM clock at least 1.034 ns ahead of the mean flip-flop at slow
   * - ``scripts/check_floorplan.tcl``
     - passed: the fixed outline, 240 pins in the published ranges, eight
       macros in their strips
   * - ``scripts/opfile_placement.tcl``
     - passed: operand file 284.4 um from butterfly1 and 681.8 um from
       butterfly0; 128 read nets, 25,527 um in all
   * - ``scripts/check_port_register.tcl``
     - passed: ``cir_tready`` reaches 52 port registers and flags through
       at most 5 logic cells

``scripts/integration_figures.py`` on this build printed the same figures as
on R14's (``r14_integration_figures.txt``), apart from its title line.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (clean)
     - R14 (development build)
     - R15 (clean)
   * - setup at slow
     - -0.061 ns
     - +0.048 ns
     - +0.048 ns
   * - hold at fast
     - +0.032 ns
     - +0.027 ns
     - +0.027 ns
   * - flip-flop skew at slow (our check)
     - 0.365 ns
     - 0.292 ns
     - 0.292 ns
   * - sign-off
     - SIGNOFF FAIL (slack)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks

Not run or not checked
----------------------

Release bars, the kit's density rules (no fill is drawn), timing with fill,
the chip top with two copies and the top's antenna check on the abstract's
antenna areas were not run. The worst clock slew at typical was not read out
of sign-off's reports. The margins stay small: 8 ps of skew, 48 ps of setup
and 27 ps of hold.

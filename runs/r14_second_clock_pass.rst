R14: the second clock ECO pass, and sign-off in a development build
===================================================================

R14 takes R13's layout through the flow changes that R13's failures called
for (run record R13): a second pass of the clock ECO on a new extraction, and
ECO rounds on sign-off's extraction that repair only where sign-off's own slack
and electrical checks fail, with a fourth such round.

Build
-----

R14 is a development build, not a clean checkout. Its synthesis, floorplan,
placement, scan, clock tree and routing stages were copied from R13's clean
build: their stamps hash the same inputs at the new commits, so ``make`` took
them as they were. The final stage ran again from the routed database, since
the ECO stages write over the final database and a changed ECO must start from
the routed one. ``make views`` then ran at c38b60d with the thread count
pinned at 8, the views were committed (1a33d71), and ``make signoff
SIGNOFF_FLAGS=--record`` ran at that commit in the same build, which rebuilt
nothing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - final (from R13's routed database)
     - 54 s
   * - clock ECO, first and second pass
     - 1,764 s, 1,214 s
   * - ECO rounds 1 to 3
     - 830 s, 783 s, 476 s
   * - ECO round 4 (sign-off's checks only)
     - about 80 s
   * - views
     - about 320 s
   * - sign-off and our own checks
     - about 43 min (the DRC 2,508 s)

A first start of the fourth round, before it was made conditional, was
stopped during its repair, but only its ``make`` was stopped: its OpenROAD
session went on and wrote its repaired database over the final one two
minutes later, after we had compared the final database with a copy of the
third round's and found them equal. The gated fourth round, the views
(committed as 1a33d71) and a first sign-off run then ran on that database with
the third round's GDS. Sign-off's LVS failed on the mismatch (55 shapes of
the database missing from the GDS, 18 opens and 18 shorts), and that run was
stopped during its DRC. The readings of that database went into the message of
c38b60d as if they were the third round's: setup +0.034 ns and hold
+0.027 ns, and 0.292 ns of skew. The third round's own result, read by the
stopped round before its repair, was setup +0.048 ns and hold +0.032 ns on
the ECO's reading. The saved copy of the third round's database, DEF and GDS
was put back, the gated fourth round and the views ran again (1a33d71's views
replaced), and the sign-off run below is on that database.

Clock ECO
---------

.. code-block:: text

   pass 1: clock arrivals at slow over 7030 flops: 2.479 to 2.899 ns;
           window 2.639 to 2.899 ns; 4698 flops on 669 nets below it
   pass 2: clock arrivals at slow over 7030 flops: 2.576 to 2.924 ns;
           window 2.664 to 2.924 ns; 1090 flops on 169 nets below it

The first pass is R13's. On sign-off's extraction after the second pass, our
targets check read 0.290 ns of flip-flop skew at slow (2.781 to 3.070 ns),
and after the third ECO round 0.292 ns (2.773 to 3.065 ns), against 0.365 ns
in R13.

Timing through the ECO rounds
-----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at slow
     - Hold at fast
   * - before round 1 (nominal extraction)
     - -0.059 ns
     - -0.002 ns
   * - before round 2 (sign-off's extraction)
     - -0.423 ns
     - +0.032 ns
   * - before round 3 (sign-off's extraction)
     - -0.020 ns
     - +0.032 ns
   * - before round 4: sign-off's own slack check
     - +0.048 ns, 39 of 39 items
     - +0.027 ns (every corner and mode)
   * - sign-off
     - +0.048 ns (``out0[5]`` into ``out_peak[5]``)
     - +0.027 ns (``scan_in[6]`` into bank0's ``write_data_pin[2]``)

Round 3 sized up 2 cells and swapped pins on 12 to repair 18 endpoints under
the 0.2 ns margin. Round 4 found sign-off's slack and electrical checks passing
and repaired nothing.

Sign-off and our own checks
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` at 1a33d71, in the development build,
exited 0:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 175 s
   PASS  lvs          12 of 12 items passed, 570 s
   PASS  drc          3 of 3 items passed, 2508 s
   figures: bench_block_cycles=6533 synth_cells=53156 die_area_um2=3.2053e+06
            core_area_um2=3.0087e+06 cell_area_um2=1.1207e+06
            wire_length_um=4.7726e+06 power_mw=107.12 period_ns=7.142
            setup_slack_ns=0.048073 hold_slack_ns=0.027036
   SIGNOFF PASS katabatic_cir: 30 passed; not applicable: frozen, levels, faults, record

The run wrote its 14 figures to ``runs/signoff.csv``. Our own checks, as
``make signoff`` ran them after sign-off:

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
       registers +2.787 ns at slow and +5.368 ns at fast, hold +0.384 ns at
       fast, on sign-off's extraction
   * - ``scripts/check_targets.tcl``
     - passed: flip-flop skew of ``clk`` at slow 0.292 ns (at most 0.30);
       every SRAM clock at least 1.034 ns ahead of the mean flip-flop at slow
   * - ``scripts/check_floorplan.tcl``
     - passed on the placed database
   * - ``scripts/opfile_placement.tcl``
     - passed: operand file 284.4 um from butterfly1 and 681.8 um from
       butterfly0; 128 read nets, 25,527 um in all
   * - ``scripts/check_port_register.tcl``
     - passed: ``cir_tready`` reaches 52 port registers and flags through
       at most 5 logic cells

``scripts/integration_figures.py`` on this build gave the integration notes'
figures (``r14_integration_figures.txt``).

Not run or not checked
----------------------

R14 is not one ``make signoff`` from a clean checkout: its stages up to
routing came from R13's clean build, and its views were committed after
``make views`` in the same build. That clean run of 1a33d71 or a later commit
with the same stage inputs has not been made. Release bars, the kit's density
rules (no fill is drawn), timing with fill, the chip top with two copies and
the top's antenna check on the abstract's antenna areas were not run. The
worst clock slew at typical was not read out of sign-off's reports.

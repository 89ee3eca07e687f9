Run records
===========

Each run that decided something has a record below and a row in this table.
Slack is setup at the slow corner with 5% OCV and the 3% uncertainty, and hold
at the fast corner. Before the clock tree, clocks are ideal and parasitics are
placement estimates, so hold there means little.

.. list-table::
   :header-rows: 1
   :widths: 7 14 10 10 10 10 9 10 20

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - R1
     - placement
     - -0.161
     - -1.19
     - -0.694
     - not run
     - not run
     - 1,643,055
     - c8871e1 (RTL 3a339de)
   * - R2
     - routed, GDS, sign-off
     - -0.665
     - -6.75
     - -0.060
     - 0
     - 0 (router); deck: none so far, two extra-rule parts unfinished
     - 1,792,398
     - 9973e34 (RTL before 3a866bb)
   * - R2 ECO
     - ECO on R2
     - -0.155
     - -0.58
     - +0.025
     - 0
     - 0 (router)
     - not recorded
     - 73a7d94
   * - R3
     - placement
     - -0.157
     - -1.59
     - -0.692
     - not run
     - not run
     - 1,662,920
     - de14255 (frozen RTL 4b2561d)

   * - R4
     - clean rebuild, routed, GDS, ECO round 1, sign-off
     - -0.184
     - -0.92
     - +0.017
     - 0
     - 0 (router); deck: none in seven of eight parts, extra part 0 unfinished
     - 1,772,587 (cells 1,059,460 at sign-off, SRAMs 713,127)
     - 4648e13 to a710e18 (frozen RTL 4b2561d)
   * - R4 ECO2
     - ECO round 2 on R4, sign-off timing only
     - -0.178
     - -0.34
     - +0.033
     - 0
     - 0 (router); deck not run
     - not recorded
     - a710e18
   * - R4 again
     - ``make signoff`` on a new machine, same commit as R4
     - -0.184
     - -0.92
     - +0.017
     - 0
     - 0 (router); deck: none, every part finished (60 minutes)
     - 1,772,587
     - f212f70
   * - R5
     - rebuilt from synthesis, routed, ECO round 1, sign-off timing only
     - -0.150
     - -0.22
     - +0.030
     - 0
     - 0 (router); deck not run
     - 1,806,033 (routed)
     - b2a6265
   * - R6
     - R5's placement, new clock tree, routed, ECO round 1, sign-off but DRC
     - -0.032
     - -0.03
     - met
     - 0
     - 0 (router); deck not run
     - 1,807,666 (after the tree)
     - fa4f037
   * - R6 ECO2
     - ECO round 2 on R6, whole sign-off run
     - +0.092
     - 0
     - +0.030
     - 0
     - 0 (router); deck: none (main and extra rules; density not run)
     - 1,811,627 (cells 1,098,499 at sign-off, SRAMs 713,127)
     - c940630

   * - R7
     - multiplexer operand file (RTL e82d6c3), placement, scan and clock tree
     - +0.107 (after the tree)
     - 0
     - +0.026
     - not run
     - not run
     - 1,673,282 (placed)
     - e82d6c3

   * - R8
     - clean checkout of 13c98f4 to the first ECO round, then three ECO
       rounds by hand and the whole sign-off run
     - -0.034
     - -0.04
     - +0.030
     - 0
     - 0 (router); deck: none (main and extra rules; density not run)
     - 1,800,717 (cells 1,087,590 at sign-off, SRAMs 713,127)
     - 13c98f4, eco.tcl of 6f3b741
   * - R9
     - clean clone to the GDS with three ECO rounds and the views, then the
       whole sign-off run at the release bars
     - +0.015
     - 0
     - +0.011
     - 0
     - 0 (router); deck: none (590 rules; density not run)
     - 1,808,032 (cells 1,094,905 at sign-off, SRAMs 713,127)
     - flow 42cd367, views 2830ae2, release run f36192c
   * - R9 again
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 1a0f19e
     - +0.015
     - 0
     - +0.011
     - 0
     - 0 (router); deck: none (590 rules; density not run)
     - equal to R9 (``signoff.csv`` unchanged)
     - 1a0f19e
   * - R10 trial
     - R9's routed database, then the clock ECO on sign-off's extraction, three
       ECO rounds, the views and a sign-off run at the release bars
     - +0.031
     - 0
     - +0.034
     - 0
     - 0 (router); deck: none (590 rules; density not run)
     - 1,810,086 (cells 1,096,959 at sign-off, SRAMs 713,127)
     - 43a5c5d, views 1dbd849
   * - R10
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
     - +0.031
     - 0
     - +0.034
     - 0
     - 0 (router); deck: none (590 rules; density not run)
     - 1,810,086 (cells 1,096,959 at sign-off, SRAMs 713,127)
     - 1dbd849
   * - R11
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, antenna
       areas on the abstract
     - +0.031
     - 0
     - +0.034
     - 0
     - 0 (router); deck: none (590 rules; density not run)
     - 1,810,086 (cells 1,096,959 at sign-off, SRAMs 713,127)
     - b81c83e
   * - R12
     - ``make views`` stage by stage in a development build, the mended RTL on
       the fixed outline; no sign-off run
     - -0.026 before the third ECO round (sign-off's extraction); +0.199 after
       it (nominal)
     - not noted
     - +0.030
     - 0
     - 0 (router); deck: not run
     - 1,598,209 at the floorplan (cells 885,082, SRAMs 713,127)
     - 782c404
   * - R13
     - ``make views`` from a clean checkout, then ``make signoff
       SIGNOFF_FLAGS=--record`` in it after the views were committed:
       SIGNOFF FAIL (slack) and clock skew 0.365 ns
     - -0.061
     - -0.161
     - +0.032
     - 0
     - 0 (router); deck: none (density not run)
     - about 1,830,000 (cells about 1,116,800 at sign-off, SRAMs 713,127)
     - 4dd716b, views 8b32576
   * - R14
     - two clock ECO passes and gated ECO rounds on R13's routed database in a
       development build, then ``make signoff SIGNOFF_FLAGS=--record``:
       SIGNOFF PASS, every own check passing
     - +0.048
     - 0
     - +0.027
     - 0
     - 0 (router); deck: none (density not run)
     - about 1,833,900 (cells about 1,120,700 at sign-off, SRAMs 713,127)
     - 1a33d71
   * - R15
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout:
       SIGNOFF PASS, every own check passing, R14 repeated exactly
     - +0.048
     - 0
     - +0.027
     - 0
     - 0 (router); deck: none (density not run)
     - about 1,833,900 (cells about 1,120,700 at sign-off, SRAMs 713,127)
     - 609d638 (views of 1a33d71)

Records
-------

* ``r1_trial_placement.rst``: first full-size synthesis and placement, cell
  count against the plan, and the operand-file depth.
* ``r2_first_full_pass.rst``: scan, clock trees with the SRAM advance, routing,
  GDS and the first whole sign-off run.
* ``r3_frozen_placement.rst``: the frozen RTL placed on the 4:1 outline.
* ``r4_clean_rebuild.rst``: ``make signoff`` from a clean checkout, the flow
  faults it found, the whole sign-off run and a second ECO round.
* ``r5_repair_before_routing.rst``: slew and wire-length bounds in placement
  repair and buffers at distant SRAM pins, against R4's long wires.
* ``r6_gated_branches.rst``: the branches behind clock gates balanced, and
  timing closed by the second ECO round.
* ``r7_mux_opfile_trial.rst``: the operand file from multiplexer cells, trial
  through the clock tree before the second freeze.
* ``skew_attempts.rst``: the attempts at the clock skew's cause: three after
  the tree on R6's scan database, the calibrated clock wire estimate (R9) and
  the clock ECO on sign-off's extraction (R10).
* ``placement_regions.rst``: regions for the operand file with the butterflies
  and for the stream output stage, judged at placement.
* ``r8_second_freeze.rst``: the second freeze from a clean checkout, the ECO
  faults it met, and the whole sign-off run.
* ``r9_release.rst``: the port register, the calibrated clock estimate, the
  global route settings, the clock pin ECO, the views and the release runs
  of 1.0.
* ``r10_clean_signoff.rst``: the clean rebuild of R9, the clock ECO on
  sign-off's extraction ahead of the ECO rounds, its trial run, and R10, one
  ``make signoff`` from a clean checkout.

* ``r11_clean_signoff.rst``: R11, one ``make signoff`` from a clean checkout
  with the antenna areas on the abstract, on a new machine.
* ``r12_mended_rtl.rst``: R12, the mended RTL on the fixed outline, built
  stage by stage through the ECO rounds and the views; no sign-off run.
* ``r13_clean_views.rst``: R13, the mended RTL from a clean checkout, which
  repeated R12 and failed sign-off on setup and our check on clock skew.
* ``r14_second_clock_pass.rst``: R14, the second clock ECO pass and ECO
  rounds gated on sign-off's own checks, in a development build; SIGNOFF PASS
  with every own check passing, but not from a clean checkout.
* ``r15_clean_signoff.rst``: R15, one ``make signoff`` from a clean checkout
  of the mended RTL on the fixed outline, which repeated R14 and signed off.

``signoff.csv`` holds the figures that R15 recorded, equal to R14's. Sign-off's ``record``
check compares later runs with it.

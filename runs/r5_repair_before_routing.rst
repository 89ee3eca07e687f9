R5: repair before routing aimed at R4's long wires
==================================================

R4 missed setup by 0.184 ns after the ECO, and five SRAM pins broke their slew
or capacitance limits. Both came from long wires that placement left behind
small drivers: the sequencer's issue register drove 214 fF at a 1.35 ns slew,
and the read register of ``u_cir0`` sat 190 um from its SRAM pin, round the
keep-out. Liberty allows 2.5 ns of slew on every cell, so repair saw nothing
wrong with either before routing.

R5 rebuilt the layout from synthesis on a new machine (the build cache was
empty) with three changes to the flow:

* Placement repair holds data slews to 0.9 ns, by a design-wide
  ``set_max_transition`` in the flow only, and bounds wires to 600 um
  (``repair_design -max_wire_length``). Delay cells are barred from it.
* Every SRAM signal pin whose farthest partner lies more than 100 um away gets
  a ``buf_4`` just outside the halo in front of it, and the short net between
  them is set ``dont_touch``. 380 pins were buffered.
* The ECO aims at 0.2 ns of setup slack on its nominal extraction, since R4's
  worst paths read 0.18 ns worse at sign-off.

Synthesis, floorplan, scan and the clock tree scripts were those of R4. The
same commit rebuilt R4 beside it in a second clone, and every stage matched
R4's figures exactly, so the differences below come from the changes.

.. list-table::
   :header-rows: 1

   * - Slow-corner setup WNS (ns)
     - R4
     - R5
   * - Placement (ideal clocks)
     - -0.157
     - -0.415
   * - After the clock tree
     - +0.094
     - +0.044
   * - Global route
     - -0.550
     - -0.089
   * - Routed, nominal extraction
     - -0.365
     - -0.058
   * - After the ECO, nominal
     - -0.003
     - +0.145
   * - Sign-off after the ECO
     - -0.184 (13 endpoints)
     - -0.150 (2 endpoints, -0.215 in all)

At placement, the worst paths are the SRAM reads through the new pin buffers,
which ideal clocks read without the SRAM clock advance of about 1 ns, so that
figure means little. Placement took 1,016 s against 327 s, and the design area
after it grew from 1,662,920 to 1,699,949 um2 (after the tree, 1,805,799 against
1,771,100 um2). Global routing used 34.0% of the resources with no overflow,
and detailed routing with one antenna round took 34 minutes.

Sign-off's timing checks (``--only parasitics,slack,electrical,clocks``) on the
database after the ECO gave:

* ``electrical`` passes: every SRAM pin is now within its limits.
* ``slack``: -0.150 ns at slow on two endpoints, again the sequencer's issue
  word into ``u_butterfly0.a_re``; hold met (+0.030 ns at fast).
* ``clocks`` fails a new item: the loader's sample registers are clocked
  0.506 ns before the mean of the port registers, against 0.5 ns::

     port_skew/func/slow_1p08V_125C/clk: 0.50588 ns (at most 0.5),
     u_engine.u_loader.beat_data[45]$_DFFE_PP_/CLK at 2.342, mean 2.847

The tree of R5 spread the flip-flops over 0.674 ns at slow, against 0.414 ns
in R4. Grouping the arrivals by the clock gate above each flop showed why: the
tree builder balanced the gated branches only coarsely, and the 128 flops behind
the loader's gate arrived 0.35 ns before the mean flop, as did 16 operand-file
entries by 0.2 to 0.33 ns. R6 balances the gated branches.

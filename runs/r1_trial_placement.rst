R1: trial synthesis and placement
=================================

The first run of the whole RTL took the block through synthesis, the
floorplan and placement at 140 MHz on the designed floorplan (``make place``,
8 threads, flow commit c8871e1). The placed picture is ``r1_placed.png``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 106,075, of which 54,344 are buffers from the delay mapping; 51,731
       without them (7,127 flip-flops, 117 clock gates)
   * - Cells at the floorplan
     - 52,576, every flip-flop a scan flip-flop, 867 tie cells
   * - Core
     - 3,451.68 x 861.84 um at 53.00% starting utilization
   * - Cells after placement
     - 60,433, 1,643,055 um2 with the SRAMs, 55% of the core
   * - Setup, slow corner
     - WNS -0.161 ns, TNS -1.19 ns (five endpoints)

The worst paths are all SRAM reads into their capture registers::

    slack  start point -> end point
   -0.161  u_engine.u_code1.macro/A_DOUT[50] -> u_engine.u_code1.rdata[50]$_DFF_P_/D
   -0.154  u_engine.u_code1.macro/A_DOUT[51] -> u_engine.u_code1.rdata[51]$_DFF_P_/D
    0.007  u_engine.u_accumulator.first_symbol$_DFFE_PN0P_/Q -> u_engine.u_accumulator.sat_cir_add[0]$_DFF_PN0_/D
    0.020  u_engine.u_sequencer.state[1]$_DFFE_PN0P_/Q -> u_engine.bank_wr_data[32]$_DFF_P_/D

With ideal clocks the SRAM clock advance of the specification is not there yet,
so these paths lack the 0.8 ns that the clock tree gives them. The first logic
path has 7 ps of slack, and placed WNS is within the 0.36 ns (5% of the period)
that the trial aimed at.

Decisions
---------

``repair_tie_fanout`` ignores its fanout limit and made 6,935 tie cells, one per
tied pin (mostly the reset pins of flip-flops without a reset). A script of our
own now shares one tie cell among eight pins, which gave 867.

The platform's copies of the 256x64 and 256x48 Liberty views give ``A_DOUT`` a
maximum capacitance of 6.4e-14 pF, which stopped ``repair_design`` with
RSZ-0169. The flow and the sign-off configuration read the kit's own SRAM views
instead.

Metal5 straps across the logic band run parallel to the Metal1 rails on this
kit and cut the rails off from TopMetal1 (PDN-0179). The band therefore has
Metal1 rails under TopMetal1 straps, and Metal5 straps are used only over the
SRAMs, where they cross the macros' Metal4 supply pins.

Cell count and operand-file depth
---------------------------------

Trial synthesis of the operand file alone gave these counts (without the
mapping's buffers):

.. list-table::
   :header-rows: 1

   * - OPF_ENTRIES
     - Cells
     - Schedule
   * - 16
     - 8,592
     - one group at a time, so the butterflies idle half of each stage period
   * - 32
     - 17,727
     - the two-group schedule, every entry used
   * - 48
     - 17,729
     - the same netlist as 32: the schedule never addresses the third section,
       so synthesis removes it

Only 32 entries keep the throughput with every entry used (design review
DR-10), so ``OPF_ENTRIES`` stays at 32. No depth brings the block near the
planned 32,000 cells: the whole design has 51,731 cells without buffers. The
planned size is therefore corrected to about 52,000 cells, which is within the
locked ceiling of 64,000. The largest single contributor is the delay mapping of
the operand file's multiplexers: the same module mapped for area is 8,074 cells
with 1,042 four-input multiplexer cells, against 17,727 with the delay script.

Not checked in this run: clock tree, routing, IR drop, and every sign-off check
after placement.

Placement regions: the operand file beside the butterflies
==========================================================

Before the second freeze, global placement alone decided where the operand
file and the butterflies landed (design review RV-3), and ``cir_tready`` ran
about 500 um from its pin to the stream's output clock gates (RV-6). We tried
regions that the floorplan script derives by query and judged each at
placement, on the frozen netlist (e82d6c3), with four threads. Each region
steers global placement only and is released before repair, because the
placer and the legalizer keep every cell outside a group out of a region of
any kind, repair buffers included. They treat an ``INCLUSIVE`` region like an
``EXCLUSIVE`` one.

The operand-file region is centred along the band on the SRAM pins within
two cells of its members (880 pins, all four banks and both code memories), so
it lands in the middle of the band. It is as tall as the band below an 80 um
strip at the top, and wide enough for its members at a density of 0.55. The
placer's padding raises that to about 0.70 inside the region. The strip holds
the stream output stage of the accumulator (its 268 registers, their clock
gates and the logic from ``cir_tready``), centred under the CIR pins.

``scripts/opfile_placement.tcl`` gives the figures below. Butterfly cells are
their flops plus the unnamed cells on paths between them, and the read nets
run from the read multiplexers' outputs to their loads.

.. list-table:: Placement on the frozen netlist, slow corner, ideal clocks
   :header-rows: 1

   * - Regions
     - WNS, TNS (ns)
     - HPWL (m)
     - Read nets, mean and worst (um)
     - Operand file to butterfly0, butterfly1 (um)
   * - none (R7)
     - -0.418, -2.43
     - 3.27
     - 230, 812
     - 524, 748
   * - operand file and butterflies, 0.55
     - -0.360, -2.67
     - 3.83
     - 246, 872
     - 570, 656
   * - the same at 0.65
     - -0.825, -8.43
     - 4.32
     - 302, 1,414
     - 158, 214
   * - operand file alone, stream strip
     - -0.087, -0.26
     - 3.56
     - 371, 985
     - 729, 1,066
   * - operand file with the butterflies' flops only, stream strip
     - -0.017, -0.03
     - 4.08
     - 301, 835
     - 626, 919
   * - operand file and butterflies, 0.55, stream strip (kept)
     - -0.055, -0.32
     - 3.97
     - 283, 1,830
     - 249, 632

No region shortens the read nets. The free placer already pulls them tight,
because they carry the operand file's read paths, and any region costs total
wire length, since the cells it keeps out are pushed away from the SRAMs in
the middle of the band. At 0.65 the butterflies were squeezed and their own
paths failed. With the operand file alone in a region, the butterflies drift
east towards the code memory and bank3. With only their flops in it, their
logic stays outside. We keep the region that holds all three together, with
the stream strip. It gives the best placement of the three blocks (the
operand file 249 um from butterfly0) for 21% more wire length than free
placement, and the worst paths at placement then lie inside butterfly1 and
from butterfly0's peak register into the sequencer, not on the SRAM reads.

The rows without the stream strip are from one placement each, and
differences of a few hundredths of a nanosecond may be noise. Routing was not
run on any of these trials. The whole run of the kept regions is R8.

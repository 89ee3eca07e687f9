R7: the operand file from multiplexer cells, trial through the clock tree
=========================================================================

The read of R6 found the operand file's selection written as behavioural code
(design review RV-1). R7 builds it from ``sg13g2_mux4_1`` and
``sg13g2_mux2_1`` cells behind the wrappers ``kc_mux4`` and ``kc_mux2``, with
the same function, schedule and throughput (RTL commit e82d6c3). As in R1, we
synthesized and placed it before freezing, and here also ran the scan and
clock tree stages, with 8 threads and the flow of R6 unchanged.

At synthesis the operand file alone maps to 4,342 cells (2,304 ``mux4``, 384
``mux2``, 1,024 flip-flops, 32 clock gates and the lane decode), against 17,727
for the behavioural file under the same delay mapping (R1). The block has
42,702 cells without the mapping's buffers, against 51,967 for R6's netlist.
The multiplexer cells are large (38 um\ :sup:`2` for a ``mux4``), so the
operand file grows in area while its cell count falls. Counted with
``scripts/opfile_report.tcl`` at placement (every cell named under the file
plus the unnamed cells whose loads all lie in it):

.. list-table::
   :header-rows: 1

   * - Figure (placement, slow corner, ideal clocks)
     - R6
     - R7
   * - Operand file cells, area
     - 7,528, 120,402 um\ :sup:`2` (1,056 named)
     - 5,702, 177,532 um\ :sup:`2` (3,744 named)
   * - Cells placed (repair buffers among them)
     - 63,079 (10,221)
     - 52,171 (8,571)
   * - Cell area at the floorplan
     - 882,286 um\ :sup:`2`
     - 872,843 um\ :sup:`2`
   * - Die at 53% starting utilization, 4:1
     - 3,579.84 x 895.86 um
     - 3,574.56 x 892.08 um
   * - Block WNS and TNS
     - -0.415 ns, -2.18 ns
     - -0.418 ns, -2.43 ns
   * - Entry flip-flop to operand register
     - +3.161 ns
     - +3.844 ns
   * - Read index register to operand register
     - +0.307 ns
     - +1.574 ns

At placement every failing endpoint is still an SRAM read into its capture
register, which the clock tree's SRAM advance serves. The read index now
reaches the multipliers 1.3 ns sooner, since each select bit drives a buffered
tree into the ``mux4`` select pins instead of a mapped decoder. After the
clock tree and its repair, R7 reads +0.107 ns of setup at slow and +0.026 ns
of hold at fast, against +0.104 ns and +0.030 ns for R6 at the same stage. The
tree spreads the flip-flops over 0.393 ns at slow (R6 0.436 ns), and one delay
cell went in above the flop tree to keep the SRAM clock advance at 0.898 ns
(slow) and 0.403 ns (fast).

The trial is within the margin of R6 at every stage, so the RTL is frozen
again at e82d6c3. The worst path after the tree is once more ``cir_tready``
into an accumulator clock gate (+0.107 ns), which design review RV-6 takes up.

Not run on R7: routing and sign-off, which follow on the frozen RTL with the
placement changes of the second freeze.

R3: the frozen RTL on the 4:1 outline
=====================================

The frozen RTL (4b2561d) was synthesized and placed from a clean checkout of
de14255 with ``make place`` (8 threads). It is the first placement on the die
that is itself the 4:1 outline, and the picture is ``r3_placed.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R3
   * - Die
     - 3,493.92 x 907.20 um (3.85:1)
     - 3,579.84 x 895.86 um (4.00:1)
   * - Starting utilization
     - 53.00%
     - 53.00%
   * - Cell area at the floorplan
     - 863,578 um2
     - 882,286 um2
   * - Setup at slow, ideal clocks
     - WNS -0.161 ns, TNS -1.19 ns
     - WNS -0.157 ns, TNS -1.59 ns

The floorplan check passes every item. As in R1, every failing endpoint is an
SRAM read into its capture register (``u_code1 A_DOUT[45]`` at -0.157 ns), which
the clock tree's SRAM advance serves. The path from the sequencer's state into
the bank write multiplexer, which R1 listed at +0.020 ns and which missed by
0.665 ns after routing in R2, is no longer among the forty worst paths, and no
path into the code memories' write data is either. Whether they hold after
routing is for the next full pass to show.

Not run: the stages after placement on this RTL, which are the next full pass.

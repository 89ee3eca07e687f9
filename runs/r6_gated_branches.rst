R6: gated branches balanced, and timing closed by the second ECO round
======================================================================

R5 passed ``electrical`` and missed setup on two endpoints, but its clock tree
clocked the loader's sample registers 0.506 ns before the mean of the port
registers, against sign-off's 0.5 ns. R6 reuses R5's synthesis, floorplan,
placement and scan, and changes the clock tree stage only:

* After the trees are built, the flip-flops' arrivals at slow are grouped by
  the clock gate above them. Each round puts a ``buf_8`` behind every clock gate
  whose flops arrive more than 0.1 ns before the mean flop, until none does.
  Four rounds added 64 buffers behind 24 gates, one to four each.
* Repair after the tree holds data slews to 0.9 ns, as placement repair does,
  and bars delay cells except for hold repair.

.. list-table::
   :header-rows: 1

   * - Clock tree stage, placement parasitics
     - R5
     - R6
   * - clk at the flip-flops, slow
     - 2.918 to 3.592 ns (spread 0.674)
     - 2.885 to 3.321 ns (spread 0.436)
   * - clk at the flip-flops, fast
     - 1.369 to 1.723 ns (spread 0.354)
     - 1.386 to 1.620 ns (spread 0.234)
   * - SRAM clock advance, slow and fast
     - 1.129 and 0.503 ns
     - 0.853 and 0.394 ns (at least 0.8 and 0.35)
   * - Delay cells above the flop tree
     - 1
     - 0
   * - Worst SRAM input hold, slow and fast
     - 0.243 and 0.113 ns
     - 0.063 and 0.036 ns
   * - Hold cells after the tree
     - 339
     - 284
   * - Setup WNS after repair
     - +0.044 ns
     - +0.104 ns

With the mean flop arrival 0.24 ns earlier, the SRAM spine alone gave enough
advance, so no delay cell went above the flop tree. After balancing, the
earliest 19 flops lie in two operand-file entries whose gates average out, and
the latest 11 sit on two leaf buffers of the free tree.

Routing and the ECO rounds
--------------------------

Global routing used 34.1% of the resources with no overflow. Detailed routing
with one antenna round took 27 minutes and ended with no violation.

.. list-table::
   :header-rows: 1

   * - Slow-corner setup WNS (ns)
     - R5
     - R6
   * - Global route
     - -0.089
     - -0.109
   * - Routed, nominal extraction
     - -0.058
     - +0.175
   * - After the first ECO round, nominal
     - +0.145
     - +0.224
   * - Sign-off after the first ECO round
     - -0.150 (2 endpoints)
     - -0.032 (1 endpoint)
   * - Sign-off after the second ECO round
     - not run
     - see below

The first ECO round added 284 tie cells in front of SRAM pins, 184 hold buffers
and rerouted 1,204 nets. Its sign-off run (every check but ``drc``, which was
stopped for the second round) passed everything except one setup endpoint::

   -0.0317  cir_tready -> u_engine.u_accumulator.beat_q[8]
            (an o21ai_1 drives 58 fF at a 0.90 ns slew, 0.78 ns)

The second ECO round (``make eco2``) repaired on sign-off's own extraction of
that database. It upsized 5 cells, added 2 hold buffers and rerouted 22 nets.

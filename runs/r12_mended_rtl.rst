R12: the mended RTL on the frozen outline, built stage by stage
===============================================================

Three RTL faults and the floorplan's outline were mended together, so the
block needed a new layout:

* A packet whose last symbol lacks ``smp_last`` on its 127th beat waited for a
  later ``smp_last`` before its CIR streamed, and a ``smp_first`` among the
  discarded beats cut the packet and lost the CIR. The loader now drops and
  counts the symbol at its 127th beat and holds ``smp_ready`` low until the
  sequencer has seen it (a6a637b). The bench's ``framing`` run failed on the
  old loader (``cir_tvalid still low after the 127th beat of a last symbol
  without smp_last``) and passes now. The model follows (49219fc).
* The ring node took a new status snapshot whenever a transfer arrived, also
  between the two bytes of a 16-bit count in one read frame, so a read could
  be up to 255 above the count (the ``ring`` run read 507 and then 269). It now
  captures into a stage and commits the stage to the snapshot that reads see
  only outside its own read frames.
* A capture near ``rst_n`` could take part of the clk side's cleared values,
  and the snapshot then stayed torn for the whole reset. The stage now waits
  three ``ring_clk`` cycles and is dropped when the synchronized compute reset
  falls meanwhile (the ``capture`` run read ``IRQ_STATUS`` 00 for 33 during
  ``COMPUTE_RESET`` on the old node).
* The first stage of a6a637b restarted its wait at every capture, so read
  frames of the status loop's length at one phase of it froze the snapshot (the
  ``ring`` run's check at phase 3 still read the old value after 40 frames). A
  capture that meets a ready stage waiting for a frame is now acknowledged and
  dropped (782c404).
* The floorplan sized the die from each netlist, so any RTL change moved the
  outline and the pins. It now takes the delivered outline as fixed values,
  and the floorplan check fails when the die, the core margins or a pin leave
  the outline and pin ranges of the integration notes (seen failing on a die
  0.96 um wider and on ``smp_valid`` moved 200 um east).

The ring node gained 66 flip-flops on ``ring_clk``. A test for each fault
failed on the RTL of 7dd227c and passes on this one, all twelve bench runs
pass, and a further check (one transfer and one code setup after a compute
reset, 3,183 cycles against a bound of 3,236) catches the only new mutant
survivor of the stage.

Run
---

R12 is ``make views`` in one build folder, emptied before it started, at
commit 782c404 with the thread count pinned at 8. A first start at a6a637b was
stopped in placement when the ring node changed again. CI of 4dd716b
(``.ci/run`` with an empty HOME in a clean clone), the gate-level simulations
and helper simulations ran beside it at low priority. Stage times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan
     - 84 s, 651 s
   * - placement, scan
     - 1,897 s, 152 s
   * - clock tree (two steps)
     - 633 s, 441 s
   * - routing (global, detailed)
     - 216 s, 2,475 s
   * - final, clock ECO
     - 52 s, 2,842 s
   * - ECO rounds 1 to 3
     - 78 s and about 40 minutes; 139, 1,878, 31 and 12 s; 171 s and a route whose time was not noted
   * - views
     - 111 s for the last step; the earlier steps' times were not noted

Floorplan
---------

The netlist has 53,137 cells after synthesis and 7,568 flip-flops (7,030 on
``clk`` in seven chains of 1,004 or 1,005, 538 on ``ring_clk``). On the fixed
outline it starts at 53.12% (885,082 um2 of cells and 713,127 um2 of SRAM),
against 53.00% for the netlist that sized the outline. The SRAMs stand where
the core's edges put them, all 240 signal pins stay within their published
ranges, and the floorplan check passed on the floorplan and placed databases:

.. code-block:: text

   ok   starting utilization 53.12% (53 +- 0.5)
   ok   die 3577.92 x 895.86 um at the origin (frozen 3577.92 x 895.86, aspect 3.994)
   ok   core margins west, south, east, north 20.16 22.68 20.16 22.68 um (frozen 20.16, 22.68)
   ok   240 signal pins (240) in the published ranges: 0 outside
   ok   7568 flops, 0 without scan

Timing through the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at slow
     - Hold at fast
   * - placement (ideal clocks)
     - -0.205 ns (sequencer ``peak_log``)
     - not judged
   * - after the clock tree and its repair
     - +0.103 ns
     - +0.027 ns
   * - global route (estimate)
     - -0.473 ns, no overflow
     - -0.105 ns
   * - before ECO round 1 (nominal extraction, after the clock ECO)
     - -0.125 ns
     - -0.022 ns
   * - before round 2 (sign-off's extraction)
     - -0.170 ns
     - +0.032 ns
   * - before round 3 (sign-off's extraction)
     - -0.026 ns
     - +0.030 ns
   * - after round 3 (nominal extraction)
     - +0.199 ns
     - +0.030 ns

R11 read -0.334, -0.265 and -0.110 ns of setup before its three rounds.
Detailed routing ended with no violation.

Views
-----

``make views`` wrote the views from the final database after the third round
and sign-off's extraction of it. The views check passed, and each Liberty model
came within 10 ps of the flat block's port slacks at its corner: +0.004 ns at
slow (``scan_out[3]``), -0.003 ns at fast (``scan_out[2]``) and +0.004 ns at
typical. The views were not committed, and the layout picture was not copied
out, before R12's build folder was lost with its machine; run R13 builds the
same commit again from a clean checkout.

Function on R12's netlists
--------------------------

The gate-level simulations passed 24 of 24 on R12's synthesized netlist and on
its routed netlist before the ECO rounds. The scan shift simulation passed
through all eight chains (7,568 flip-flops, 4,052 cycles), and the four-state
reset simulation passed on the RTL (outputs known 2,097 ``clk`` and 299
``ring_clk`` cycles after reset).

Not run or not checked
----------------------

R12 was built stage by stage in a development build, so it is not a sign-off
of this commit. The whole sign-off run was not made on it. Release bars, the
kit's density rules (no fill is drawn), timing with fill, the chip top with
two copies and the top's antenna check on the abstract's antenna areas were
not run.

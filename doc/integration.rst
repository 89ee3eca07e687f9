Katabatic-CIR integration notes
===============================

These notes are for the chip top, which places two copies of the block, one
per receive chain, from one database. The ports and their behaviour are in the
interface document (Katabatic-CIR interface), and the floorplan in the
specification (Katabatic-CIR specification, Floorplan). Every measured figure
here was measured on the final database of run R14 (run record R14), the
mended RTL on the fixed outline, unless it names another run; earlier runs
named here (R8 to R10) are of the RTL before the mends, and R13 of the mended
RTL before the clock ECO's second pass. The figures that
``scripts/integration_figures.py`` prints are committed beside the run record
(``runs/r14_integration_figures.txt``). Run R15, the clean sign-off run,
rebuilt that final database byte for byte, and the script printed the same
figures on it. The sign-off status is in the README.

Hand-off views
--------------

``make views`` writes these into ``build/views/`` from the final database and
sign-off's extraction of it.

================================================  ==============================================
File                                              Contents
================================================  ==============================================
``katabatic_cir.gds``                             layout, the kit's cell and SRAM layouts merged in
``katabatic_cir.lef``                             abstract: outline, pins, obstructions, the
                                                  pins' antenna areas
``katabatic_cir.v``, ``katabatic_cir_power.v``    netlist without fillers, netlist with supplies
``katabatic_cir_slow.lib``, ``_typ``, ``_fast``   timing models at 1.08 V, 1.20 V and 1.32 V
``katabatic_cir_slow.spef``, ``_typ``, ``_fast``  sign-off's extraction at each corner
``katabatic_cir_func.sdc``, ``_shift.sdc``        constraints of the functional and shift modes
``katabatic_cir_chains.txt``                      scan chain order: chain, position from
                                                  ``scan_in``, flip-flop, clock
================================================  ==============================================

The LEF and the three Liberty models are also committed under ``views/``, and
sign-off holds them to the ones that its run has just built.

OpenROAD's abstract carries no antenna values, so ``flow/views.tcl`` adds them
to each signal pin, on the pin's layer: ``ANTENNAGATEAREA`` (oxide model 1) is
the sum of the gate areas that the pin's net reaches inside the block, and
``ANTENNADIFFAREA`` the sum of the drivers' and diodes' diffusion areas, both
read from the cells' LEF. All 155 input pins have a gate area (0.109 to
2.902 um\ :sup:`2`); the 85 output pins and the 40 input pins with an antenna diode
have a diffusion area. No partial metal area is given: the block's own antenna
check covers the wires inside it, and the top's check counts only its own metal
above the pin. The top's antenna check has not been run on these values.

Placing two copies
------------------

The outline is 3,577.92 um by 895.86 um (3,205,315 um\ :sup:`2`), the LEF's
``SIZE`` and the GDS's boundary, with the origin at the lower left corner. The
core, which holds every cell and SRAM, lies 20.16 um inside the west and east
edges and 22.68 um inside the south and north edges. The supply ring's
outermost shapes are 4.16 um inside the west and east edges and 6.68 um inside
the south and north edges, and only the signal pins reach the outline.

Both copies are placed in R0. The front end abuts the south edge, where the
samples enter, and the ranging subsystem lies across a channel to the north,
where the CIR stream leaves. A flip about the vertical axis (MY) would keep
those edges and move the west pins to the east edge, but the block was built
and checked in R0 only, and the LEF declares no ``SYMMETRY``. The width of the
channel and the placement of the copies relative to each other are not decided.

The abstract obstructs Metal1 to Metal5 over the whole outline. TopMetal1
holds only the supply straps and has no obstruction, and TopMetal2 is empty;
whether the top may run signals on TopMetal1 between the straps is not decided.
No halo or keep-out round the block has been decided, and the block's DRC ran
with nothing outside the outline, so spacing to the top's shapes is not checked.

Pins
----

The LEF has 242 pins: 240 signal pins, each a 0.20 um by 0.72 um shape on the
edge at a pitch of 0.96 um (Metal4) or 0.84 um (Metal3), and the two supply
nets on TopMetal1 (see Power). The ranges give the pins' centres, and the pin
placer chose the order within each range.

=====  ======  ====  ========================  ==============================================
Edge   Layer   Pins  Range (um)                Ports
=====  ======  ====  ========================  ==============================================
south  Metal4  132   x 1,699.68 to 1,825.44    ``smp_data[127:0]``, ``smp_valid``,
                                               ``smp_first``, ``smp_last``, ``smp_ready``
north  Metal4  68    x 1,777.44 to 1,841.76    ``cir_tdata[63:0]``, ``cir_tvalid``,
                                               ``cir_tlast``, ``cir_tready``, ``irq``
west   Metal3  23    y 438.90 to 457.38        ``ring_clk``, ``rst_n``, ``ring_rst_n``,
                                               ``scan_en``, ``test_mode``, ``ring_in_*``,
                                               ``ring_out_*``
west   Metal3  17    y 728.70 to 742.14        ``clk``, ``scan_in[7:0]``, ``scan_out[7:0]``
east           0
=====  ======  ====  ========================  ==============================================

Clocks
------

The figures of this section were measured on R14's final database
(``scripts/integration_figures.py``). We measured the insertion delays in
OpenROAD, with
sign-off's SPEF of one corner in each session, both clocks propagated,
``scan_en`` and ``test_mode`` at 0, the constraints' ``sg13g2_buf_4`` driving
the clock ports and no OCV derate. The figures are rise arrivals at the clock
pins of the flip-flops (7,030 on ``clk``, 538 on ``ring_clk``), the SRAMs
aside. They were not compared with sign-off's own clock figures.

======================  =========  =============  ===========
Clock, corner           Mean (ns)  Earliest (ns)  Latest (ns)
======================  =========  =============  ===========
``clk``, slow           2.709      2.641          2.919
``clk``, typical        1.748      1.690          1.911
``clk``, fast           1.207      1.161          1.331
``ring_clk``, slow      1.280      1.214          1.394
``ring_clk``, typical   0.809      0.768          0.880
``ring_clk``, fast      0.540      0.513          0.587
======================  =========  =============  ===========

With an ideal edge at the pin instead of the driver, each figure was 0.22 to
0.25 ns smaller at slow, 0.13 ns at typical and 0.07 ns at fast in R8, and the
5% late derate adds about 5%. The spread of ``clk`` at slow, 0.278 ns here and
0.292 ns with the derate in our own check, is within the specification's
0.30 ns (design review RV-5; R13 read 0.365 ns and R9 0.403 ns). The clock
ECO that balanced it after routing runs in two passes: the first gave one
buffer to 669 groups of early flip-flops (4,698 flip-flops), and the second,
on a new extraction, one more buffer to 169 groups (1,090) that were still
early. The mean at slow moved from 2.627 ns before the ECO to 2.709 ns.

Every port budget counts from the mean register clock arrival of its clock
inside the block, not from the clock pin (``constraints/func.sdc``; the view
SDC names a register clock pin near the mean as ``-reference_pin``). So the
budgets assume that the top clocks its registers on these paths at the block's
mean arrival, balancing each copy's ``clk`` and ``ring_clk`` pins as sinks with
the insertion delays above. The Liberty arcs include the insertion delay.

The budgets outside the block are 2.9 ns each way for the sample stream, 3.6 ns
for the CIR stream and ``irq``, and 22 ns of the 50 ns ring period for the ring
ports. ``rst_n``, ``scan_en``, ``test_mode`` and the ``clk`` chains have half a
``clk`` period, and ``ring_rst_n`` and chain 7 half a ``ring_clk`` period. Every
minimum budget is 0, so an input keeps its hold while the top's launching
register is clocked before the block's mean arrival by no more than its own
clock-to-output and wire delay plus the hold slack below. The constraints
drive inputs with ``sg13g2_buf_4`` and load outputs with 10 fF (``smp_ready``),
30 fF (CIR stream and ``irq``) or 20 fF. The worst port slacks on R14's final
database, with sign-off's SPEF of one corner in each session and the view
SDC, are:

==========================  ==================  =================
Ports                       Setup at slow (ns)  Hold at fast (ns)
==========================  ==================  =================
sample inputs               +2.023              +0.030
``smp_ready``               +2.633              +0.394
``cir_tready``              +0.339              +0.155
CIR outputs and ``irq``     +2.004              +0.238
``ring_in_*``               +22.167             +0.079
``ring_out_*``              +25.247             +0.215
==========================  ==================  =================

The thinnest hold at the ports is at the sample inputs, ``smp_data[74]``
(R10: ``smp_data[69]`` with +0.064 ns): the front end's data must not change
earlier after its clock edge than these budgets assume. ``cir_tready`` reaches
only the stream's port register and its flags, next to the north pins,
through at most five logic cells (design review RV-6), with 0.339 ns to spare
at slow beyond its 3.6 ns budget (R10: 0.228 ns; R9: 0.330 ns; R8: 0.221 ns
into a clock-gate enable). Its worst path in R14 ends at ``port_beat[8]``.

Inside, the SRAM clock pins leave the flip-flop tree and run ahead of it, so
that the macros' input hold is met without delay cells (specification,
Memories). The specification asks for at least 0.8 ns at slow and 0.35 ns at
fast, and the tree stage aims at 0.85 ns and 0.37 ns (``sram_advance`` in
``flow/backend_settings.tcl``). A second delay cell above the flop tree takes
it further: on sign-off's extraction of R14, without derates, the latest SRAM
clock pins (bank3 and code1, at the east end of the spine) run 0.985 ns ahead
of the mean flip-flop at slow and 0.452 ns at fast, and the earliest (code0
and bank0) 2.212 ns and 1.002 ns. None of this is seen at the ports.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain,
both active low. Each asserts asynchronously and is released through a
two-flop synchronizer in each copy, so a release takes effect only while its
clock runs. The design needs no order between them, and ``rst_n`` must stay
low for the minimum time that the interface document gives (Katabatic-CIR
interface, Resets). After ``rst_n`` is released, the compute domain asks the
ring node for a full configuration and keeps ``smp_ready`` low until it has
applied it and run the code setup, so samples flow only once ``ring_clk`` runs
and ``ring_rst_n`` has been released. Two copies released together can leave
reset a cycle apart, since each has its own synchronizers. In test mode the
synchronizers pass the pins straight through.

Register ring
-------------

Each copy is one node of the ring. It takes ``ring_in_data[7:0]`` and
``ring_in_valid`` from the previous node, drives ``ring_out_data[7:0]`` and
``ring_out_valid`` to the next, and forwards every byte one ``ring_clk`` cycle
later. The two copies go in series, one copy's ``ring_out_*`` driving the
other's ``ring_in_*``, and ``ring_clk`` (20 MHz) goes to both. Both answer
``ID`` 0xC1, so software tells them apart by hop count alone. Which copy comes
first, and what precedes and follows them on the ring, is not decided.

The hop between the copies is timed at the top. In R14's Liberty models at
slow, ``ring_out_*`` switch at most 1.988 ns after ``ring_clk`` into 23.4 fF,
and ``ring_in_*`` need at most 2.915 ns of setup, which leaves about 45 ns of
the period for the wire and the skew of ``ring_clk`` between the copies. At
fast, ``ring_out_*`` switch at least 0.665 ns after ``ring_clk`` into 23.4 fF
and ``ring_in_*`` need at most 0.298 ns of hold, so the hop keeps hold only
while the receiving copy's ``ring_clk`` pin is no more than about 0.37 ns,
plus the wire delay, later than the sending copy's.

Scan
----

Every flip-flop is a scan flip-flop, in eight chains, and ``scan_in[c]`` shifts
through chain ``c`` to ``scan_out[c]``. Chains 0 to 6 shift on ``clk`` with
1,004 or 1,005 flip-flops each, and chain 7 shifts on ``ring_clk`` with 538,
7,568 in all (R14). No chain mixes the clocks. In shift mode
``scan_en`` and ``test_mode`` are both high and both clocks run at 25 MHz. The
clock gates are held open, and the reset pins reach the flip-flops directly, so
both resets stay high while a chain shifts. The shift constraints give the
tester 10 ns at every port.

Each chain's order is in ``katabatic_cir_chains.txt`` among the views.
Two copies give the top 16 chains, 14 on ``clk`` and 2 on ``ring_clk``, and
whether it joins them or takes each to pins is not decided. Only shift is
constrained and simulated, with no capture mode and no test patterns. In R14
the shift simulation passed through all eight chains of the scan stage's
database, and shift timing passed sign-off at all three corners.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and joins the SRAMs' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` to it inside. Metal1 rails follow the rows, a ring
on Metal5 and TopMetal1 runs in the core margin, Metal5 straps cross each
SRAM's Metal4 supply pins, and TopMetal1 straps run north to south across the
core. The supply pins are on TopMetal1 alone, 26 shapes a net over nearly the
full height: 24 straps 4 um wide at a pitch of 147.40 um, and the ring's west
and east sides, 5 um wide. The Metal5 ring lies under the obstruction and is
not a pin.

The top brings its TopMetal2 grid across the straps and connects to them with
TopVia2 where they cross. Its pitch and width are not decided. In R14,
sign-off's static analysis gives a worst drop of 2.33 mV (0.19%) on ``VSS`` and
2.92 mV (0.24%) on ``VDD`` at 1.2 V. It uses the workload run's power at
typical, 107.1 mW for one copy, and holds every TopMetal1 pin ideally at the
supply. The drops of the block and the top add, and the budget is 3% a rail, so
the top's grid may drop at most 2.76% (33 mV) from its supply to each copy's
straps under that load.

Metal fill and density
----------------------

The GDS carries no metal fill, and the kit's density rules were not run on the
block. Sign-off ran the kit's decks on R14 without a marker in any of their
nine rule sets, density aside and with the SRAMs as black boxes. The top fills the chip, the area over
the block included, and runs the density rules there. Our extraction has no
fill in it, so the effect of fill on the block's timing is not checked.

SRAM BIST and delay pins
------------------------

The wrappers (``rtl/kc_bank_ram.sv``, ``rtl/kc_code_ram.sv``,
``rtl/kc_lag_ram.sv``) tie every SRAM pin that the block does not use, and tie
cells in front of each SRAM edge hold them in the layout. All BIST inputs
(``*_BIST_EN``, ``_CLK``, ``_MEN``, ``_WEN``, ``_REN``, ``_ADDR``, ``_DIN`` and
``_BM``) are tied to 0, the delay pins ``A_DLY`` and ``B_DLY`` to 1, and the bit
masks ``A_BM`` and ``B_BM`` to all ones. In the banks, where port A writes and
port B reads, ``A_REN``, ``B_WEN`` and ``B_DIN`` are tied to 0 and ``A_DOUT`` is
left open. None of these pins reaches a port. The top cannot start the
SRAMs' BIST, so there is no memory test through the block's ports, and scan
covers the registers round the macros but not the arrays.

What the figures rest on, and what was not checked
--------------------------------------------------

* The Liberty models are abstracts, written from R14's final database and
  sign-off's SPEF, one corner a session, from constraints without drivers and
  loads. ``make views`` holds each to the flat timing of the routed block at
  its corner, port by port, with zero input transition and the design's
  output loads, and fails on a difference of more than 10 ps in any port's
  worst setup or hold slack. In R14 the largest difference was +0.004 ns at
  slow and typical and +0.003 ns at fast, at ``scan_out[3]``. The ring hop figures come from these
  models. R8's models, written with the loads in place, counted each output's
  load twice (up to 0.143 ns at slow), which this comparison found.
* The models hold one setup and one hold value for each input, whatever its
  transition: with a ``sg13g2_buf_4`` driving the inputs, flat timing moved by
  up to 71 ps at slow on ``ring_in_data`` (R8). The models carry no OCV
  derate on their setup and hold arcs, and their minimum clock-to-output is
  written from the same arrival as the maximum, which is exact here only
  because each output has a single launching path.
* The resets' setup arcs already have the clock latency taken off, so a
  ``set_max_delay -ignore_clock_latency`` bound on them at the top would
  count it twice. ``scan_en`` and ``test_mode`` have no arcs in the
  functional models, and there is no model of the shift mode.
* The fast corner pairs the cells' -40 C view with the SRAMs' only fast view,
  characterized at -55 C. The fast model, and sign-off's timing at fast on
  every path through an SRAM, rest on that view.
* The slow and fast SPEF are the nominal extraction with its capacitance
  scaled by 1.12 and 0.88.
* Power and IR drop are typical only. The power comes from a simulation
  without cell delays, so glitch power is left out, and the IR drop is static,
  at 1.2 V, with ideal supplies at the pins. Dynamic drop, electromigration at
  the top and other corners were not checked.
* Not checked: orientations other than R0, halo and spacing to the top, the
  density rules and fill, timing with fill, top-level timing of the two copies
  together, a capture mode and test patterns, and any memory test.

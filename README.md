# Katabatic-CIR

**Signed off (run R15).** One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 609d638 ended in SIGNOFF PASS (30 checks passed) with every one of our own checks passing (run record R15). The RTL was mended after the previous sign-off (R11, commit 7dd227c): a packet whose last symbol lacks `smp_last` now ends at that symbol's 127th beat, and the ring node keeps its status snapshot whole through a read frame and through a compute reset. The floorplan takes the delivered outline as fixed values. Release 1.0 (tag `v1.0`, run R9) is the last release.

Katabatic-CIR is the channel impulse response estimator of a UWB anchor chip, built as one flat hard macro on IHP SG13G2 at 140 MHz. For every folded preamble symbol from the front end (508 complex chips) it correlates with the packet's code by a memory-based radix-2 FFT, removes carrier and clock drift with a phase ramp, and adds the 508 lags into a CIR that leaves on a 64-bit AXI4-Stream. Eight SRAMs hold the working transform, the code spectrum and the CIR, and an 8-bit register ring configures it.

![Routed layout, runs R14 and R15](runs/r14_routed.png)

Signed off means one `make signoff` from a clean checkout of one commit that ends in SIGNOFF PASS with every one of our own checks passing. R15 is that run for the mended RTL: it rebuilt every stage from the RTL and repeated R14, a development build of the same flow, to the last figure. Sign-off holds the committed views to the ones its run builds, so a new layout needs `make views` and `make commit-views` first, and then a clean run of the resulting commit (about 3 h here). Every ECO script in the tree runs in this flow.

## Targets and results

Every figure comes from run R15 (run record R15): the sign-off run and our own checks of `make signoff` from a clean checkout of 609d638, unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (frozen, levels and faults not applicable; `record` not applicable in a recording run), from a clean checkout | R15 sign-off |
| Sign-off at the release bars | SIGNOFF PASS | not run | |
| Throughput (`block_cycles`) | at most 7,400 cycles per folded symbol | 6,533 (worst symbol of the workload run) | R15 bench `workload` |
| Compute clock, setup | 7.142 ns at slow, 5% OCV, 3% uncertainty | met, WNS +0.048 ns on sign-off's extraction (butterfly0 peak tracking, `out0[5]` into `out_peak[5]`), after two clock ECO passes and three ECO rounds | R15 sign-off |
| Hold | fast and slow corners, 50 ps uncertainty | met, worst +0.027 ns at fast (`scan_in[6]` into bank0's `write_data_pin[2]`) | R15 sign-off |
| Clock skew at the flip-flops (our own) | at most 0.30 ns at slow | met, 0.292 ns on sign-off's extraction, 2.773 to 3.065 ns; R13 0.365 ns, R11 0.279 ns | R15, `scripts/check_targets.tcl` |
| Clock slew | at most 150 ps at typical | sign-off's clocks check passed (16 of 16 items); its worst clock slew was not read out for this run | R15 sign-off |
| SRAM clock advance (DR-7) | at least 0.8 ns slow, 0.35 ns fast | at least 1.03 ns at slow in our check (derated), and 0.45 ns at fast without derate, on sign-off's extraction (bank3 and code1, the latest) | R15 |
| Port registers | `cir_tready` into registers only (RV-6) | 52 port registers and flags through at most 5 logic cells, +0.339 ns at slow beyond the 3.6 ns budget (R11 +0.228 ns) | R15 |
| Outline | 4:1 at 53% starting utilization, fixed at RTL freeze: 3,577.92 um by 895.86 um (die area 3,205,300 to 3,205,330 um2) | die 3,577.92 x 895.86 um (3.99:1, 3,205,315 um2), fixed; 53.12% at the floorplan, 53.18% on the placed database | R15 |
| Size | about 43,000 cells (locked ceiling 64,000) | 53,156 cells after synthesis (sign-off's count; R11 53,094), 7,568 flip-flops; cell area 1,120,730 um2 after the flow | R15 sign-off |
| Operand file | library scan flip-flops and multiplexers, beside the butterflies | 5,777 cells, 181,070 um2 (storage, write selection, read multiplexers, clock gates, decode and buffers); read paths from the entries into the operand registers +2.787 ns at slow, +5.368 ns at fast, hold +0.384 ns at fast, on sign-off's extraction; centroid 284 um from butterfly1 and 682 um from butterfly0 (R11: 226 um from butterfly0) | R15 |
| Power | reported, workload run at typical | 107.1 mW (R11 99.6 mW) | R15 sign-off |
| Static IR drop | 3% per rail | 0.24% (2.92 mV) on VDD, 0.19% (2.33 mV) on VSS | R15 sign-off |
| DRC, LVS | clean | clean: the kit's decks without a marker in any of their nine rule sets (density rules not run, no fill drawn), LVS without a fault | R15 sign-off |
| Scan | full scan, eight chains | 7,568 flip-flops in eight chains (seven of 1,004 or 1,005 on clk, 538 on ring_clk), shift simulation passes (4,052 cycles) | R15 |
| Function | bench on RTL and netlists, bit-exact with the model | bench 16 of 16 items (with the tests of the mends), gate-level 24 of 24 on the synthesized and final netlists, equivalence and the RTL check pass | R15 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 18 of 20 | R15 sign-off |
| Coverage | 90% of lines and branches | sign-off's coverage check passed (3 of 3 items); 99.3% of lines and 98.4% of branches in CI of 4dd716b, the same RTL and bench | R15 sign-off, CI |
| Hand-off views | models agree with the flat block | within +0.004 ns of the flat block's port slacks at every corner (tolerance 10 ps); committed LEF and models equal the run's | R15 |

## Closed and open

Closed in 1.0: the operand file from the library's multiplexers beside the butterflies (design review RV-1 to RV-3), the README's claim (RV-4), the stream's port register (RV-6), setup and hold at every corner, the clock pin slew that the first release run failed on, the hand-off views with their comparison against flat timing, and the integration notes (`doc/integration.rst`). Closed in R10: the clock skew (RV-5). Closed in R11: one `make signoff` from a clean checkout ending in SIGNOFF PASS with every own check passing, and antenna areas on the abstract's pins. Closed in R15: the last symbol without `smp_last`, whole status snapshots through read frames and compute resets, each with a bench test that failed on the RTL before, and the fixed outline, signed off by one clean run.

Open:

- Clock skew is met with 8 ps to spare (0.292 ns). Two clock ECO passes lift early groups of flip-flops towards the latest; the tree before the ECO is 0.42 ns wide (R13), and the ECO does not move the late end.
- Setup is met with 48 ps to spare at slow and hold with 27 ps at fast. The ECO rounds judge their repairs before the touched nets are routed again; R13's third round read +0.201 ns there and ended at -0.061 ns on sign-off's extraction.
- DRC ran without the kit's density rules, since the block draws no metal fill; the chip top fills.
- The Liberty models carry single setup and hold values and no OCV derate on those arcs (integration notes).

## Hand-off views

`make views` writes the views for chip integration under `build/views/` from the final database and sign-off's extraction of it: the GDS, the abstract LEF, Liberty models at slow, typical and fast (each written in a session of its own, from constraints without drivers and loads), the netlist with and without supply ports, the SPEF of each corner, a stand-alone SDC for each mode (`func`, `shift`) and the scan chain order. `scripts/check_views.tcl` checks the ports, corners and constraints, and `scripts/compare_views.tcl` holds each Liberty model to the flat timing of the routed block at its corner, port by port, within 10 ps. The abstract LEF carries each signal pin's antenna gate and diffusion areas, summed from the cells that its net reaches inside the block; the top's antenna check has not been run on them. The LEF and the three Liberty models are committed under `views/` (`make commit-views` copies a new build's), and sign-off compares them with the ones that its run has just built. `doc/integration.rst` has the integration notes for the chip top.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command, which judges everything the project builds), `yosys` with `read_slang`, `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, and `python3` with NumPy. The IHP SG13G2 kit is read in place from `$PDK_ROOT/ihp-sg13g2` and the platform files from `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command is `make ci`. It checks the model and its vectors, runs the four-state reset simulation and the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, and beside them takes the flow through placement, holds the placed database to the floorplan, scan and port register targets, and runs `signoff run --early` on it.

| Command | What it does |
|---|---|
| `make model` | model self-test against numpy correlation, every case rechecked, schedule checks |
| `make cases` | regenerates `tests/cases/` from the model |
| `make function` | sign-off function checks on the RTL |
| `make place` | synthesis, floorplan and placement, a checkpoint per stage under `build/` |
| `make check` | floorplan, scan and port register targets on the placed database, where the operand file and butterflies lie, and a picture of them |
| `make early` | `signoff run --early` on the placed database |
| `make views` | everything from a clean checkout to the GDS with two clock ECO passes and up to four ECO rounds, then the hand-off views and their checks |
| `make signoff` | `make views`, then the whole sign-off run and our own checks (6 h 24 min in R11 at 8 threads on a slower machine, about 3 h 15 min in R13, outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `--release` applies the release bars |
| `make commit-views` | copies the built LEF and Liberty models into `views/` |

Our own checks cover what sign-off does not measure: `scripts/scan_shift.py` (a shift through every chain), `scripts/fourstate_reset.sh` (no control output unknown after reset, in Icarus), `scripts/opfile_report.tcl` (every cell of the operand file by class, and its read paths at both corners on sign-off's extraction), `scripts/opfile_placement.tcl` (where the operand file and the butterflies lie, and the read nets' length), `scripts/check_floorplan.tcl` and `scripts/check_targets.tcl` (outline, utilization, pin sides, scan, and on sign-off's extraction the clock skew and the SRAM clock advance), `scripts/check_port_register.tcl` (`cir_tready` reaches only the port register and its flags), and `scripts/check_views.tcl` and `scripts/compare_views.tcl` (the views).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `katabatic_cir` |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact Python model, schedule checks and vector generator |
| `tests/cases/` | vectors written by the model |
| `tests/fourstate/` | the four-state reset simulation |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | our own checks of targets that sign-off does not measure |
| `views/` | the committed LEF and Liberty models (generated) |
| `doc/` | specification, interface, microarchitecture, design review and integration notes |
| `runs/` | run table, run records and layout pictures |

The design is one flat level, so there is no flat timing across a hierarchy to run.

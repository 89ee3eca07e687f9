# Katabatic-CIR

**Signed off (run R11).** Run R11, one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of b81c83e on an empty build folder, ended in SIGNOFF PASS (30 checks passed) with every one of our own checks passing, the clock skew included (0.279 ns at slow against our 0.30 ns); `runs/signoff.csv` holds its figures. `signoff/pending` is empty. No release has been cut from R11: release 1.0 (tag `v1.0`, run R9) is still the last, and it was not fully signed off (clock skew 0.403 ns).

Katabatic-CIR is the channel impulse response estimator of a UWB anchor chip, built as one flat hard macro on IHP SG13G2 at 140 MHz. For every folded preamble symbol from the front end (508 complex chips) it correlates with the packet's code by a memory-based radix-2 FFT, removes carrier and clock drift with a phase ramp, and adds the 508 lags into a CIR that leaves on a 64-bit AXI4-Stream. Eight SRAMs hold the working transform, the code spectrum and the CIR, and an 8-bit register ring configures it.

![Routed layout, run R11](runs/r11_routed.png)

Signed off means one `make signoff` from a clean checkout of one commit that ends in SIGNOFF PASS with every one of our own checks passing.

Run R11 (run record R11) is that definition carried out: a clean clone of b81c83e, an empty build folder, 8 threads, and one `make signoff SIGNOFF_FLAGS=--record`, which built everything from the RTL through the GDS, the clock ECO, three ECO rounds and the views, and ran the whole sign-off and our own checks. It repeated R10 (the same flow at 1dbd849, whose verdict was never seen) stage by stage: the same ECO round figures, the same final timing, and Liberty models equal to the byte; its abstract LEF adds the pins' antenna areas, and equals the committed one. Release 1.0 (tag `v1.0`, run R9) was assembled in one clone over three attempts, and missed our clock skew target (0.403 ns). The clock ECO that closes the skew runs on sign-off's extraction of the routed database, ahead of the timing ECO rounds (skew record, attempt 5).

## Targets and results

Every figure comes from run R11 (run record R11), one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of b81c83e, unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (frozen, levels and faults not applicable; `record` not applicable in a recording run) | R11 sign-off |
| Sign-off at the release bars | SIGNOFF PASS | not run on R11; R10's trial on the same final timing passed every check but `record`, which compared with R9's figures | R10 trial |
| Throughput (`block_cycles`) | at most 7,400 cycles per folded symbol | 6,533 (worst symbol of the workload run) | R11 bench `workload` |
| Compute clock, setup | 7.142 ns at slow, 5% OCV, 3% uncertainty | met, WNS +0.031 ns on sign-off's extraction (butterfly0 peak tracking), after the clock ECO and three ECO rounds | R11 sign-off |
| Hold | fast and slow corners, 50 ps uncertainty | met, worst +0.034 ns at fast (the loader's `beat_data[28]` into a sequencer scan input) | R11 sign-off |
| Clock skew at the flip-flops (our own) | at most 0.30 ns at slow | met, 0.279 ns on sign-off's extraction, 3.044 to 3.323 ns (sign-off's own figure 0.266 ns, not a bar); R9 0.403 ns | R11, `scripts/check_targets.tcl` |
| Clock slew | at most 150 ps at typical | 121 ps (`delay[6]`, behind a clock ECO buffer) | R11 sign-off |
| SRAM clock advance (DR-7) | at least 0.8 ns slow, 0.35 ns fast | at least 1.20 ns at slow in our check (derated) and 0.52 ns at fast, on sign-off's extraction | R11 |
| Port registers | `cir_tready` into registers only (RV-6) | 52 port registers and flags through at most 5 logic cells, +0.228 ns at slow beyond the 3.6 ns budget (R9 +0.330 ns); port register skew 0.166 ns against 0.5 | R11 |
| Outline | 4:1 at 53% starting utilization, goal at most 3,207,100 um2 | die 3,577.92 x 895.86 um (3.99:1, 3,205,315 um2) at 53.00% | R11 |
| Size | about 43,000 cells (locked ceiling 64,000) | 43,119 logic cells, 53,094 with the mapping's buffers, 7,503 flip-flops | R11 sign-off |
| Operand file | library scan flip-flops and multiplexers, beside the butterflies | 6,025 cells, 183,792 um2 (storage, write selection, read multiplexers, clock gates, decode and buffers); read paths from the entries into the operand registers +2.145 ns at slow, +5.225 ns at fast, hold +0.309 ns at fast, on sign-off's extraction; centroid 226 um from butterfly0 | R11 |
| Power | reported, workload run at typical | 99.6 mW | R11 sign-off |
| Static IR drop | 3% per rail | 0.243% (2.92 mV) on VSS, 0.233% on VDD | R11 sign-off |
| DRC, LVS | clean | clean: 590 rules of the kit's decks without a marker (density rules not run, no fill drawn), LVS without a fault | R11 sign-off |
| Scan | full scan, eight chains | 7,503 flip-flops in eight chains (seven of 1,004 or 1,005 on clk, 472 on ring_clk), shift simulation passes | R11 |
| Function | bench on RTL and netlists, bit-exact with the model | bench 16 of 16 items, gate-level 24 of 24 on the synthesized and final netlists, equivalence and the RTL check pass | R11 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 18 of 20 | R11 sign-off |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | R11 sign-off |
| Hand-off views | models agree with the flat block | within +0.003 ns of the flat block's port slacks at every corner (tolerance 10 ps); committed LEF and models equal the run's | R11 |

## Closed and open

Closed in 1.0: the operand file from the library's multiplexers beside the butterflies (design review RV-1 to RV-3), the README's claim (RV-4), the stream's port register (RV-6), setup and hold at every corner, the clock pin slew that the first release run failed on, the hand-off views with their comparison against flat timing, and the integration notes (`doc/integration.rst`). Closed in R10: the clock skew (RV-5). Closed in R11: one `make signoff` from a clean checkout ending in SIGNOFF PASS with every own check passing, and antenna areas on the abstract's pins.

Open:

- Clock skew is met with 21 ps to spare. The clock ECO delays early flip-flops against the latest; the late end, the free tree's west branch under a buffer placed 120 to 210 um above its loads, is not moved (skew record, attempt 5).
- Setup is met with 31 ps to spare at slow and hold with 34 ps at fast. The ECO rounds judge their own result on a nominal extraction, which reads about 0.3 ns better than sign-off's at slow, so convergence takes all three rounds.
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
| `make views` | everything from a clean checkout to the GDS with the clock ECO and three ECO rounds, then the hand-off views and their checks |
| `make signoff` | `make views`, then the whole sign-off run and our own checks (about three hours, outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `--release` applies the release bars |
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

# Katabatic-CIR

**Not signed off at this commit.** The RTL was mended after the last sign-off: a packet whose last symbol lacks `smp_last` now ends at that symbol's 127th beat, and the ring node keeps its status snapshot whole through a read frame and through a compute reset. The floorplan now takes the delivered outline as fixed values. Run R13 built this RTL from a clean checkout and failed: sign-off read setup -0.061 ns at slow, and our own check read 0.365 ns of clock skew against 0.30 ns (run record R13). The flow now runs a second pass of the clock ECO and a fourth ECO round, and no sign-off run has been made with them. The last sign-off, run R11, is of the RTL before these mends (commit 7dd227c). Release 1.0 (tag `v1.0`, run R9) is the last release.

Katabatic-CIR is the channel impulse response estimator of a UWB anchor chip, built as one flat hard macro on IHP SG13G2 at 140 MHz. For every folded preamble symbol from the front end (508 complex chips) it correlates with the packet's code by a memory-based radix-2 FFT, removes carrier and clock drift with a phase ramp, and adds the 508 lags into a CIR that leaves on a 64-bit AXI4-Stream. Eight SRAMs hold the working transform, the code spectrum and the CIR, and an 8-bit register ring configures it.

![Routed layout, run R11, the RTL before the mends](runs/r11_routed.png)

Signed off means one `make signoff` from a clean checkout of one commit that ends in SIGNOFF PASS with every one of our own checks passing. Run R11 (run record R11) was that, for the RTL of 7dd227c: a clean clone of b81c83e, an empty build folder, 8 threads, and one `make signoff SIGNOFF_FLAGS=--record`, which built everything from the RTL through the GDS, the clock ECO, three ECO rounds and the views, and ran the whole sign-off and our own checks. On this RTL the views must first be built and committed (`make views`, then `make commit-views`), since sign-off holds the committed views to the ones its run builds; the sign-off run after that should carry `--record`, since the netlist changed.

## Targets and results

The R11 column comes from run R11 (run record R11), one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of b81c83e, on the RTL before the mends, unless the cell names another run. The other column is this commit's RTL, from R12's development build (run record R12) or from the runs it names.

| Target | Specification | R11 (signed off, RTL of 7dd227c) | This commit (not signed off) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (frozen, levels and faults not applicable; `record` not applicable in a recording run) | not run |
| Sign-off at the release bars | SIGNOFF PASS | not run on R11; R10's trial on the same final timing passed every check but `record`, which compared with R9's figures (R10 trial) | not run |
| Throughput (`block_cycles`) | at most 7,400 cycles per folded symbol | 6,533, the worst symbol of the workload run (R11 bench `workload`) | 6,533, bench `workload` on this RTL |
| Compute clock, setup | 7.142 ns at slow, 5% OCV, 3% uncertainty | met, WNS +0.031 ns on sign-off's extraction (butterfly0 peak tracking), after the clock ECO and three ECO rounds | after three ECO rounds +0.199 ns on the ECO's nominal extraction; -0.026 ns on sign-off's extraction before the third round, and not measured on it after (R12) |
| Hold | fast and slow corners, 50 ps uncertainty | met, worst +0.034 ns at fast (the loader's `beat_data[28]` into a sequencer scan input) | +0.030 ns at fast on the nominal extraction after the third round, +0.030 ns on sign-off's before it (R12) |
| Clock skew at the flip-flops (our own) | at most 0.30 ns at slow | met, 0.279 ns on sign-off's extraction, 3.044 to 3.323 ns (sign-off's own figure 0.266 ns, not a bar); R9 0.403 ns (R11, `scripts/check_targets.tcl`) | not measured |
| Clock slew | at most 150 ps at typical | 121 ps (`delay[6]`, behind a clock ECO buffer) | not measured |
| SRAM clock advance (DR-7) | at least 0.8 ns slow, 0.35 ns fast | at least 1.20 ns at slow in our check (derated) and 0.52 ns at fast, on sign-off's extraction | not measured |
| Port registers | `cir_tready` into registers only (RV-6) | 52 port registers and flags through at most 5 logic cells, +0.228 ns at slow beyond the 3.6 ns budget (R9 +0.330 ns); port register skew 0.166 ns against 0.5 | 52 port registers and flags, on the placed database in CI of 4dd716b; not measured on a routed one |
| Outline | 4:1 at 53% starting utilization, goal at most 3,207,100 um2 | die 3,577.92 x 895.86 um (3.99:1, 3,205,315 um2) at 53.00% | the same die, fixed; 53.12% starting utilization (R12) |
| Size | about 43,000 cells (locked ceiling 64,000) | 43,119 logic cells, 53,094 with the mapping's buffers, 7,503 flip-flops | 53,137 cells after synthesis, 7,568 flip-flops (R12) |
| Operand file | library scan flip-flops and multiplexers, beside the butterflies | 6,025 cells, 183,792 um2 (storage, write selection, read multiplexers, clock gates, decode and buffers); read paths from the entries into the operand registers +2.145 ns at slow, +5.225 ns at fast, hold +0.309 ns at fast, on sign-off's extraction; centroid 226 um from butterfly0 | not measured |
| Power | reported, workload run at typical | 99.6 mW | not measured |
| Static IR drop | 3% per rail | 0.243% (2.92 mV) on VSS, 0.233% on VDD | not measured |
| DRC, LVS | clean | clean: 590 rules of the kit's decks without a marker (density rules not run, no fill drawn), LVS without a fault | not run; router without violations (R12) |
| Scan | full scan, eight chains | 7,503 flip-flops in eight chains (seven of 1,004 or 1,005 on clk, 472 on ring_clk), shift simulation passes | 7,568 flip-flops in eight chains (seven of 1,004 or 1,005 on clk, 538 on ring_clk), shift simulation passes (R12) |
| Function | bench on RTL and netlists, bit-exact with the model | bench 16 of 16 items, gate-level 24 of 24 on the synthesized and final netlists, equivalence and the RTL check pass | bench 16 of 16 items with the tests of the mends; gate-level 24 of 24 on R12's synthesized and routed netlists (before the ECO rounds); equivalence and the RTL check not run |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 18 of 20 | 26 of 30 and 18 of 20 (CI of 4dd716b) |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | 99.3% of lines, 98.4% of branches (CI of 4dd716b) |
| Hand-off views | models agree with the flat block | within +0.003 ns of the flat block's port slacks at every corner (tolerance 10 ps); committed LEF and models equal the run's | within 10 ps of the flat block at every corner (largest +0.004 ns at slow, `scan_out[3]`) (R12); `views/` still holds R11's |

## Closed and open

Closed in 1.0: the operand file from the library's multiplexers beside the butterflies (design review RV-1 to RV-3), the README's claim (RV-4), the stream's port register (RV-6), setup and hold at every corner, the clock pin slew that the first release run failed on, the hand-off views with their comparison against flat timing, and the integration notes (`doc/integration.rst`). Closed in R10: the clock skew (RV-5). Closed in R11: one `make signoff` from a clean checkout ending in SIGNOFF PASS with every own check passing, and antenna areas on the abstract's pins.

Open:

- The mended RTL (the last symbol without `smp_last`, the whole status snapshot through a read frame and a compute reset) on the fixed outline is not signed off. R13 failed on setup (-0.061 ns, five endpoints) and on our clock skew target (0.365 ns); every other sign-off check and our other checks passed on it, DRC and LVS included. The committed views are R13's.
- In R11, clock skew is met with 21 ps to spare. The clock ECO delays early flip-flops against the latest; the late end, the free tree's west branch under a buffer placed 120 to 210 um above its loads, is not moved (skew record, attempt 5).
- In R11, setup is met with 31 ps to spare at slow and hold with 34 ps at fast. The ECO rounds judge their own result on a nominal extraction, which reads about 0.3 ns better than sign-off's at slow, so convergence takes all three rounds.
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
| `make signoff` | `make views`, then the whole sign-off run and our own checks (6 h 24 min in R11 at 8 threads, outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `--release` applies the release bars |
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

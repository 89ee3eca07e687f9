# Katabatic-CIR

**Release 1.0** (tag `v1.0`). Its sign-off run at the release bars ends in SIGNOFF PASS (31 checks passed, none open). One of our own checks does not pass: clock skew at the flip-flops is 0.403 ns at slow against our target of 0.30 ns, so by the definition below release 1.0 is **not fully signed off**. The row stays in `signoff/pending`.

Katabatic-CIR is the channel impulse response estimator of a UWB anchor chip, built as one flat hard macro on IHP SG13G2 at 140 MHz. For every folded preamble symbol from the front end (508 complex chips) it correlates with the packet's code by a memory-based radix-2 FFT, removes carrier and clock drift with a phase ramp, and adds the 508 lags into a CIR that leaves on a 64-bit AXI4-Stream. Eight SRAMs hold the working transform, the code spectrum and the CIR, and an 8-bit register ring configures it.

![Routed layout, run R9](runs/r9_routed.png)

Signed off means one `make signoff` from a clean checkout of one commit that ends in SIGNOFF PASS with every one of our own checks passing.

Run R9 built release 1.0 in a clean clone, from the RTL with the CIR stream's port register (9559664) through the GDS, three ECO rounds, a clock pin ECO and the views, and then ran the whole sign-off at the release bars (run record R9). The clone was brought forward during the run only before the stages that the new commits touched. It was not one `make signoff` from a clean checkout: R9 took three attempts, and the clock pin ECO and the views' last fix were added while it ran. After the release run, only documents, pictures and the reason text of the project's own skew row in `signoff/pending` changed.

## Targets and results

Every figure comes from run R9 (run record R9): the flow of 42cd367, the views of 2830ae2 and the sign-off run at the release bars at f36192c.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at the release bars | **SIGNOFF PASS**, 31 checks passed (frozen, levels and faults not applicable), nothing open | R9 release run |
| Throughput (`block_cycles`) | at most 7,400 cycles per folded symbol | 6,533 (worst symbol of the workload run) | R9 bench `workload` |
| Compute clock, setup | 7.142 ns at slow, 5% OCV, 3% uncertainty | met, WNS +0.015 ns on sign-off's extraction, after three ECO rounds and a clock pin ECO | R9 sign-off |
| Hold | fast and slow corners, 50 ps uncertainty | met, worst +0.011 ns at fast (`smp_data[72]` into the loader) | R9 sign-off |
| Clock skew at the flip-flops (our own) | at most 0.30 ns at slow | **missed**, 0.403 ns on sign-off's extraction (sign-off's own figure 0.384 ns, not a bar); 0.380 ns before the clock pin ECO, R8 0.433 ns | R9, `scripts/check_targets.tcl` |
| SRAM clock advance (DR-7) | at least 0.8 ns slow, 0.35 ns fast | at least 1.20 ns at slow in our check (derated) and 0.52 ns at fast, on sign-off's extraction | R9 |
| Port registers | `cir_tready` into registers only (RV-6) | 52 port registers and flags through at most 5 logic cells, +0.331 ns at slow (R8: +0.222 ns into a clock-gate enable); port register skew 0.171 ns against 0.5 | R9 |
| Outline | 4:1 at 53% starting utilization, goal at most 3,207,100 um2 | die 3,577.92 x 895.86 um (3.99:1, 3,205,315 um2) at 53.00% | R9 |
| Size | about 43,000 cells (locked ceiling 64,000) | 43,119 logic cells, 53,094 with the mapping's buffers, 7,503 flip-flops | R9 sign-off |
| Operand file | library scan flip-flops and multiplexers, beside the butterflies | 6,025 cells, 183,792 um2 (storage, write selection, read multiplexers, clock gates, decode and buffers); read paths from the entries into the operand registers +2.143 ns at slow, +5.221 ns at fast, hold +0.291 ns at fast, on sign-off's extraction; centroid 226 um from butterfly0 | R9 |
| Power | reported, workload run at typical | 99.4 mW | R9 sign-off |
| Static IR drop | 3% per rail | 0.243% (2.92 mV) on VSS, 0.233% on VDD | R9 sign-off |
| DRC, LVS | clean | clean: 590 rules of the kit's decks without a marker (density rules not run, no fill drawn), LVS without a fault | R9 sign-off |
| Scan | full scan, eight chains | 7,503 flip-flops in eight chains (seven of 1,004 or 1,005 on clk, 472 on ring_clk), shift simulation passes | R9 |
| Function | bench on RTL and netlists, bit-exact with the model | bench 16 of 16 items, gate-level 24 of 24 on the synthesized and final netlists, equivalence and the RTL check pass | R9 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 18 of 20 | R9 sign-off |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | R9 sign-off |
| Hand-off views | models agree with the flat block | within +0.003 ns of the flat block's port slacks at every corner (tolerance 10 ps); committed LEF and models equal the release run's | R9 |

## Closed and open

Closed in 1.0: the operand file from the library's multiplexers beside the butterflies (design review RV-1 to RV-3), the README's claim (RV-4), the stream's port register (RV-6), setup and hold at every corner, the clock pin slew that the first release run failed on, the hand-off views with their comparison against flat timing, and the integration notes (`doc/integration.rst`).

Open:

- Clock skew (RV-5), in `signoff/pending`: 0.403 ns at slow on sign-off's extraction against our 0.30 ns. Four attempts at the cause are in the skew record; the last, a clock wire estimate calibrated to the routed layers, brought it from 0.433 ns to 0.380 ns, and the clock pin ECO's buffer then made `align_left` the latest flip-flop. The early end is an accumulator read register.
- Setup is met with 15 ps to spare at slow and hold with 11 ps at fast. The ECO rounds judge their own result on a nominal extraction, which reads about 0.3 ns better than sign-off's at slow, so convergence took all three rounds.
- DRC ran without the kit's density rules, since the block draws no metal fill; the chip top fills.
- The Liberty models carry single setup and hold values and no OCV derate on those arcs (integration notes).

## Hand-off views

`make views` writes the views for chip integration under `build/views/` from the final database and sign-off's extraction of it: the GDS, the abstract LEF, Liberty models at slow, typical and fast (each written in a session of its own, from constraints without drivers and loads), the netlist with and without supply ports, the SPEF of each corner, a stand-alone SDC for each mode (`func`, `shift`) and the scan chain order. `scripts/check_views.tcl` checks the ports, corners and constraints, and `scripts/compare_views.tcl` holds each Liberty model to the flat timing of the routed block at its corner, port by port, within 10 ps. The LEF and the three Liberty models are committed under `views/` (`make commit-views` copies a new build's), and sign-off compares them with the ones that its run has just built. `doc/integration.rst` has the integration notes for the chip top.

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
| `make views` | everything from a clean checkout to the GDS with its three ECO rounds, then the hand-off views and their checks |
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

# Katabatic-CIR

Katabatic-CIR is the channel impulse response estimator of a UWB anchor chip, built as one flat hard macro on IHP SG13G2 at 140 MHz. For every folded preamble symbol from the front end (508 complex chips) it correlates with the packet's code by a memory-based radix-2 FFT, removes carrier and clock drift with a phase ramp, and adds the 508 lags into a CIR that leaves on a 64-bit AXI4-Stream. Eight SRAMs hold the working transform, the code spectrum and the CIR, and an 8-bit register ring configures it.

![Routed layout, run R8](runs/r8_routed.png)

The block is **not signed off**. Signed off means one `make signoff` from a clean checkout of one commit that ends in SIGNOFF PASS with every one of our own checks passing, and no run has done that. The latest, R8, builds the second RTL freeze (e82d6c3, the operand file from the library's multiplexer cells) with placement regions for the operand file and the stream output stage and a balanced clock tree. It ran from a clean checkout of 13c98f4 through the first ECO round, and its later ECO rounds were run by hand after two faults of the ECO script (run record R8). Its whole sign-off run ends in SIGNOFF FAIL with 28 checks passed: setup misses by 0.034 ns at slow on two endpoints inside butterfly0. Every one of our own checks passes on R8, the operand-file placement report only after a fix made after the run. `signoff/pending` lists the open row with its figure and cause, and `runs/` keeps the records of the runs that decided something.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput (`block_cycles`) | at most 7,400 cycles per folded symbol | 6,533 (worst symbol of the workload run) | bench `workload`, R8 |
| Compute clock, setup | 7.142 ns at slow, 5% OCV, 3% uncertainty | **missed**, WNS -0.034 ns on 2 of 15,443 endpoints, routed and extracted after four ECO rounds | R8 sign-off |
| Hold | fast and slow corners, 50 ps uncertainty | met, worst +0.030 ns at fast | R8 sign-off |
| SRAM clock advance (DR-7) | at least 0.8 ns slow, 0.35 ns fast | 0.881 ns and 0.393 ns after the clock tree, at least 0.926 ns at slow on the final database | R8 |
| Clock skew at the flip-flops (our own) | at most 0.30 ns at slow | 0.248 ns on the final database | R8 |
| Outline | 4:1 at 53% starting utilization | die 3,574.56 x 892.08 um (4.01:1, 3,188,793 um2) at 53.00%, routed | R8 |
| Size | about 43,000 cells (locked ceiling 64,000) | 42,702 cells in the synthesized netlist without the mapping's buffers, 52,610 with them | R8 sign-off |
| Operand file | library scan flip-flops and multiplexers, beside the butterflies | 5,918 cells, 183,073 um2; read paths from the entries into the operand registers +2.112 ns at slow, +5.213 ns at fast, hold +0.303 ns at fast, on sign-off's extraction | R8 |
| Power | reported, workload run at typical | 97.8 mW | R8 sign-off |
| Static IR drop | 3% per rail | 0.25% (2.95 mV) on the worse rail | R8 sign-off |
| DRC, LVS | clean | clean: the main and extra decks without a marker (density rules not run, see below), LVS without a fault | R8 sign-off |
| Scan | full scan, eight chains | 7,403 flip-flops in eight chains (seven of 990 or 991 on clk, 472 on ring_clk), shift simulation passes | R8 |
| Function | bench on RTL and netlists, bit-exact with the model | 12 runs pass on the RTL, the synthesized and the final netlist; equivalence and the RTL check pass | R8 sign-off |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | R8 sign-off |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | R8 sign-off |

The one sign-off miss is setup on two endpoints of butterfly0's peak tracking, a path of about 30 cells from `out1[5]` to `out_peak[10]`. The ECO rounds on sign-off's own extraction size cells and swap pins only, because buffering moves there stopped with RSZ-0074, and sizing alone left 0.034 ns. The worst path after the clock tree is still `cir_tready` into a stream clock gate (+0.097 ns there), so design review RV-6 stays open: the strip of stream logic under the CIR pins shortened its wire but not its depth of logic, nor the gate's clock, which arrives about 1 ns before the flip-flops. DRC ran without the kit's density rules, which need metal fill that the block does not draw yet. Sign-off notes this on every run. The figures of R6, on the previous RTL, are in its run record.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command, which judges everything the project builds), `yosys` with `read_slang`, `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, and `python3` with NumPy. The IHP SG13G2 kit is read in place from `$PDK_ROOT/ihp-sg13g2` and the platform files from `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command is `make ci`. It checks the model and its vectors, runs the four-state reset simulation and the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, and beside them takes the flow through placement, holds the placed database to the floorplan and scan targets, and runs `signoff run --early` on it.

| Command | What it does |
|---|---|
| `make model` | model self-test against numpy correlation, every case rechecked, schedule checks |
| `make cases` | regenerates `tests/cases/` from the model |
| `make function` | sign-off function checks on the RTL |
| `make place` | synthesis, floorplan and placement, a checkpoint per stage under `build/` |
| `make check` | floorplan and scan targets on the placed database, where the operand file and butterflies lie, and a picture of them |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | everything from a clean checkout to the GDS with its three ECO rounds, then the whole sign-off run, our own checks and the views (about three hours, outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views from the final database and sign-off's extraction: abstract LEF, Liberty at slow, typical and fast (each written in a session of its own), SDC of both modes, netlists, SPEF and GDS, under `build/views/` |

Our own checks cover what sign-off does not measure: `scripts/scan_shift.py` (a shift through every chain), `scripts/fourstate_reset.sh` (no control output unknown after reset, in Icarus), `scripts/opfile_report.tcl` (every cell of the operand file by class, and its read paths from the entries into the operand registers at both corners on sign-off's extraction), `scripts/opfile_placement.tcl` (where the operand file and the butterflies lie, and the read nets' length), `scripts/check_floorplan.tcl` and `scripts/check_targets.tcl` (outline, utilization, pin sides, scan, clock skew and the SRAM clock advance), and `scripts/check_views.tcl` (each Liberty view parses, has every port, and the fast model is faster than typical and slow).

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
| `doc/` | specification, interface, microarchitecture and design review |
| `runs/` | run table, run records and layout pictures |

The design is one flat level, so there is no flat timing across a hierarchy to run.

# Katabatic-CIR

Katabatic-CIR is the channel impulse response estimator of a UWB anchor chip, built as one flat hard macro on IHP SG13G2 at 140 MHz. For every folded preamble symbol from the front end (508 complex chips) it correlates with the packet's code by a memory-based radix-2 FFT, removes carrier and clock drift with a phase ramp, and adds the 508 lags into a CIR that leaves on a 64-bit AXI4-Stream. Eight SRAMs hold the working transform, the code spectrum and the CIR, and an 8-bit register ring configures it.

![Routed layout, run R6](runs/r6_routed.png)

The block is **not signed off**. Signed off means one `make signoff` from a clean checkout of one commit that ends in SIGNOFF PASS with every one of our own checks passing, and no run has done that yet. R6 passed a whole sign-off run (29 checks passed, five not applicable), but it was built stage by stage, and our clock skew check fails on it (0.458 ns against 0.30 ns). Since R6 the operand file is built from the library's multiplexer cells (design review RV-1), which is an RTL change after the first freeze, so R6's figures below describe the previous RTL. `signoff/pending` lists every open item with its figure and cause, and `runs/` keeps the records of the runs that decided something.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput (`block_cycles`) | at most 7,400 cycles per folded symbol | 6,533 (worst symbol of the workload run) | bench `workload`, R6 |
| Compute clock, setup | 7.142 ns at slow, 5% OCV, 3% uncertainty | met, WNS +0.092 ns routed and extracted, after the second ECO round | R6, c940630 |
| Hold | fast and slow corners, 50 ps uncertainty | met, worst +0.030 ns at fast | R6, c940630 |
| SRAM clock advance (DR-7) | at least 0.8 ns slow, 0.35 ns fast | 0.853 ns and 0.394 ns after the clock tree | R6 |
| Outline | 4:1 at 53% starting utilization | die 3,579.84 x 895.86 um (4.00:1) at 53.00%, routed | R6 |
| Size | about 32,000 cells (locked ceiling 64,000) | 51,949 cells in the synthesized netlist, buffers and ties aside (planned size corrected to about 52,000) | R6 sign-off |
| Power | reported, workload run at typical | 93.2 mW | R6 sign-off |
| Static IR drop | 3% per rail | 0.16% on VDD, 0.17% on VSS | R6 sign-off |
| DRC, LVS | clean | clean: 862 rules of the main and extra decks without a marker (density rules not run, see below), LVS without a fault | R6 sign-off |
| Scan | full scan, eight chains | 7,403 flip-flops in eight chains (seven of 990 or 991 on clk, 472 on ring_clk), shift simulation passes | R6 |
| Function | bench on RTL and netlists, bit-exact with the model | 12 runs pass on the RTL, the synthesized and the final netlist | R6 sign-off |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | R6 sign-off |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | R6 sign-off |

Clock skew at the flip-flops (0.458 ns against our own 0.30 ns) is the one target of our own scripts that R6 misses. Sign-off's port-register skew limit of 0.5 ns is met. DRC ran without the kit's density rules, which need metal fill that the block does not draw yet. Sign-off notes this on every run.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command, which judges everything the project builds), `yosys` with `read_slang`, `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, and `python3` with NumPy. The IHP SG13G2 kit is read in place from `$PDK_ROOT/ihp-sg13g2` and the platform files from `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command is `make ci`. It checks the model and its vectors, runs the four-state reset simulation and the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, and beside them takes the flow through placement, holds the placed database to the floorplan and scan targets, and runs `signoff run --early` on it.

| Command | What it does |
|---|---|
| `make model` | model self-test against numpy correlation, every case rechecked, schedule checks |
| `make cases` | regenerates `tests/cases/` from the model |
| `make function` | sign-off function checks on the RTL |
| `make place` | synthesis, floorplan and placement, a checkpoint per stage under `build/` |
| `make check` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | everything from a clean checkout to the GDS with its two ECO rounds, then the whole sign-off run and our own checks (about three hours, outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

Our own checks cover what sign-off does not measure: `scripts/scan_shift.py` (a shift through every chain), `scripts/fourstate_reset.sh` (no control output unknown after reset, in Icarus), `scripts/opfile_report.tcl` (operand-file area and its read paths into the multipliers at both corners), `scripts/check_floorplan.tcl` and `scripts/check_targets.tcl` (outline, utilization, pin sides, scan, clock skew and the SRAM clock advance).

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

# Katabatic-CIR

Katabatic-CIR is the channel impulse response estimator of a UWB anchor chip, built as one flat hard macro on IHP SG13G2 at 140 MHz. For every folded preamble symbol from the front end (508 complex chips) it correlates with the packet's code by a memory-based radix-2 FFT, removes carrier and clock drift with a phase ramp, and adds the 508 lags into a CIR that leaves on a 64-bit AXI4-Stream. Eight SRAMs hold the working transform, the code spectrum and the CIR, and an 8-bit register ring configures it.

![Routed layout, run R2](runs/r2_routed.png)

The block is **not signed off**. The RTL is frozen at 4b2561d (the specification gives the frozen outline). The first full pass (run R2) reached a routed database with no router violations and a GDS, and the whole sign-off run on it passed LVS, static IR drop, power, crossings and clocks. After its ECO, setup misses by 0.155 ns at the slow corner and 15 SRAM pins exceed their slew or capacitance limits, while hold and antennas are clean, and R2's layout predates the last RTL fixes, so the checks that compare revisions fail on it. Each miss stands in `signoff/pending` with its figure.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput (`block_cycles`) | at most 7,400 cycles per folded symbol | 6,533 (worst symbol of the workload run) | bench `workload`, 4b2561d |
| Compute clock, setup | 7.142 ns at slow, 5% OCV, 3% uncertainty | WNS -0.155 ns routed, extracted and after the ECO (-0.665 ns before it) | R2, 73a7d94 |
| Hold | fast and slow corners, 50 ps uncertainty | met after the ECO, worst +0.025 ns at fast | R2, 73a7d94 |
| SRAM clock advance (DR-7) | at least 0.8 ns slow, 0.35 ns fast | 0.863 ns and 0.376 ns | R2 clock tree |
| Outline | 4:1 at 53% starting utilization | frozen die 3,579.84 x 895.86 um (4.00:1) at 53.00%; R2 itself was built on a 3.85:1 die | floorplan of 4b2561d; R2 |
| Size | about 32,000 cells (locked ceiling 64,000) | 51,731 cells after synthesis without buffers (planned size corrected), 67,235 after the clock tree | R1, R2 |
| Static IR drop | 3% per rail | 0.18% on VDD | R2 sign-off |
| DRC, LVS | clean | LVS clean; DRC without a marker in the main and well rules and four of six extra-rule parts, the other two unfinished | R2 sign-off, before the ECO |
| Scan | full scan, eight chains | 7,127 flip-flops in eight chains, shift simulation passes | R2 |
| Function | bench on RTL, bit-exact with the model | 12 runs pass | 4b2561d |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | 4b2561d |
| Coverage | 90% of lines and branches | passes | 4b2561d |

Clock skew at the flip-flops (0.345 ns against our own 0.30 ns) is the one target of our own scripts that R2 misses.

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
| `make signoff` | everything from a clean checkout to the GDS with its two ECO rounds, then the whole sign-off run and our own checks (hours, outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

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

# Katabatic-CIR

Katabatic-CIR is the channel impulse response estimator of a UWB anchor chip, built as one flat hard macro on IHP SG13G2 at 140 MHz. For every folded preamble symbol from the front end (508 complex chips) it correlates with the packet's code by a memory-based radix-2 FFT, removes carrier and clock drift with a phase ramp, and adds the 508 lags into a CIR that leaves on a 64-bit AXI4-Stream. Eight SRAMs hold the working transform, the code spectrum and the CIR, and an 8-bit register ring configures it.

![Routed layout, run R4](runs/r4_routed.png)

The block is **not signed off**. The RTL is frozen at 4b2561d (the specification gives the frozen outline). Run R4 rebuilt it with `make signoff` from a clean checkout to the GDS on the frozen 4:1 outline, and the whole sign-off run on it passed equivalence, RTL match, gate-level simulation, LVS, antennas, static IR drop, power, crossings and clocks. After the first ECO round, setup misses by 0.184 ns at the slow corner on 13 endpoints and five SRAM pins exceed their slew or capacitance limits, while hold is met. A second ECO round on sign-off's own parasitics brought the misses to 6 endpoints but not the worst one (-0.178 ns), since the misses come from long wires that the placement leaves. Each miss stands in `signoff/pending` with its figure, and `runs/r4_clean_rebuild.rst` gives the causes and the next steps.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput (`block_cycles`) | at most 7,400 cycles per folded symbol | 6,533 (worst symbol of the workload run) | bench `workload`, R4 |
| Compute clock, setup | 7.142 ns at slow, 5% OCV, 3% uncertainty | WNS -0.184 ns routed, extracted, after the first ECO round | R4, a710e18 |
| Hold | fast and slow corners, 50 ps uncertainty | met, worst +0.017 ns at fast | R4, a710e18 |
| SRAM clock advance (DR-7) | at least 0.8 ns slow, 0.35 ns fast | 1.039 ns and 0.459 ns after the clock tree | R4 |
| Outline | 4:1 at 53% starting utilization | die 3,579.84 x 895.86 um (4.00:1) at 53.00%, routed | R4 |
| Size | about 32,000 cells (locked ceiling 64,000) | 51,949 cells in the synthesized netlist, buffers and ties aside (planned size corrected to about 52,000) | R4 sign-off |
| Power | reported, workload run at typical | 91.7 mW | R4 sign-off |
| Static IR drop | 3% per rail | 0.14% on VDD | R4 sign-off |
| DRC, LVS | clean | LVS clean; DRC without a marker in the main rules, the well rules and five of six extra-rule parts, the sixth (part 0) unfinished at landing | R4 sign-off |
| Scan | full scan, eight chains | 7,403 flip-flops in eight chains (seven of 990 or 991 on clk, 472 on ring_clk), shift simulation passes | R4 |
| Function | bench on RTL and netlists, bit-exact with the model | 12 runs pass on the RTL, the synthesized and the final netlist | R4 |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | R4 |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | R4 |

Clock skew at the flip-flops (0.435 ns against our own 0.30 ns) is the one target of our own scripts that R4 misses.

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

# Katabatic-CIR

Katabatic-CIR is the channel impulse response estimator of a UWB anchor chip, built as one flat hard macro on IHP SG13G2 at 140 MHz. For every folded preamble symbol from the front end (508 complex chips) it correlates with the packet's code by a memory-based radix-2 FFT, removes carrier and clock drift with a phase ramp, and adds the 508 lags into a CIR that leaves on a 64-bit AXI4-Stream. Eight SRAMs hold the working transform, the code spectrum and the CIR, and an 8-bit register ring configures it.

![Placed layout, run R1](runs/r1_placed.png)

The block is **not signed off**. The RTL, the bench and the flow through placement are in place; the clock tree, routing and the full sign-off run are the open work (see the table and `signoff/pending`).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput (`block_cycles`) | at most 7,400 cycles per folded symbol | 6,533 (worst symbol of the workload run) | bench `workload`, 87ce4aa |
| Compute clock, setup | 7.142 ns at slow, 5% OCV, 3% uncertainty | placed WNS -0.161 ns, ideal clocks | R1, c8871e1 |
| Hold | fast corner, 50 ps uncertainty | not judged before the clock tree | |
| Outline | 4:1 at 53% starting utilization | core 3,451.68 x 861.84 um at 53.00% (die 4:1 from bf3c096, not yet rerun) | R1 |
| Size | about 32,000 cells (locked ceiling 64,000) | 51,731 cells after synthesis without buffers, 60,433 placed | R1 |
| Function | bench on RTL, bit-exact with the model | 12 runs pass | 87ce4aa |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30, 18 of 20 | f846091 |
| Coverage | 90% of lines and branches | passes | 87ce4aa |
| IR drop | 3% per rail | not measured yet | |
| DRC, LVS | clean | not run yet | |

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

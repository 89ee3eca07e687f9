#!/usr/bin/env python3
"""Scan shift through every chain of a stitched database, in Verilator.

python3 scripts/scan_shift.py [DATABASE] [--chains FILE] [--build FOLDER]

The gate-level netlist of DATABASE runs on cell models read from the kit's
Liberty, with both clocks pulsed together in shift mode. Each chain gets a
pseudo-random pattern, then all ones, then alternating bits, and a second
pseudo-random pattern that unloads the third; every bit must come out of
scan_out[c] exactly as many cycles later as chains.txt lists flops in chain c
(rows of chain, position, instance and clock, beside the database).
"""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

PORTS = 8
MARGIN = 8
MAX_CYCLES = 1 << 16
SEEDS = (1, 2, 3)
PATTERNS = ("random", "ones", "alternating", "unload")
STIMULUS_SEED = 0x5CA9

BENCH = Path("tests/scan/scan_shift_tb.sv")
CLOCK_GATE_MODEL = Path("tests/scan/sg13g2_slgcp_1.sv")
NETLIST_SCRIPT = Path("scripts/scan_shift.tcl")
CELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib"
SCAN_FLOP = re.compile(r"sg13g2_sdf")

THREADS = 4
TIMEOUTS = {"openroad": 600, "yosys": 300, "verilator": 1200, "simulation": 300}


class Failure(Exception):
    pass


def run(command, log, timeout, what, env=None):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
    except FileNotFoundError:
        raise Failure(f"{what}: {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"{what}: no result after {timeout} s, see {log}")
    if result.returncode != 0:
        lines = Path(log).read_text(errors="replace").splitlines()
        print("\n".join(lines[-20:]))
        raise Failure(f"{what}: exit status {result.returncode}, see {log}")


def write_netlist(database, build):
    netlist = build / "netlist.v"
    instances = build / "instances.txt"
    for path in (netlist, instances):
        path.unlink(missing_ok=True)
    env = dict(os.environ, SCAN_ODB=str(database), SCAN_NETLIST=str(netlist),
               SCAN_INSTANCES=str(instances))
    run(["openroad", "-no_init", "-exit", str(NETLIST_SCRIPT)], build / "netlist.log",
        TIMEOUTS["openroad"], "netlist", env)
    if not netlist.is_file() or not instances.is_file():
        raise Failure("netlist: openroad wrote no netlist")
    masters = {}
    macros = set()
    for line in instances.read_text().splitlines():
        name, master, kind = line.split()
        masters[name] = master
        if kind == "macro":
            macros.add(master)
    return netlist, masters, sorted(macros)


def write_models(pdk, macros, build):
    """Cell models from the Liberty, and empty modules for the SRAM macros"""
    cells = build / "cells.v"
    empty = build / "macros.v"
    for path in (cells, empty):
        path.unlink(missing_ok=True)
    cell_liberty = pdk / CELL_LIBERTY
    sram_liberties = [pdk / SRAM_LIBERTY.format(macro) for macro in macros]
    for path in [cell_liberty] + sram_liberties:
        if not path.is_file():
            raise Failure(f"models: no Liberty {path}")
    # The clock gates have no function in the Liberty and are left out here;
    # tests/scan holds their model.
    script = [f"read_liberty -ignore_miss_func {cell_liberty}",
              f"write_verilog -noattr {cells}",
              "design -reset"]
    script += [f"read_liberty -lib {path}" for path in sram_liberties]
    script += [f"write_verilog -noattr -blackboxes {empty}"]
    run(["yosys", "-q", "-p", "; ".join(script)], build / "models.log", TIMEOUTS["yosys"], "models")
    return [cells, empty]


def read_chains(path, masters):
    """Flops of each chain in shift order, and its clock, from rows of chain,
    position, instance and clock"""
    chains = {}
    clocks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Failure(f"{path}:{number}: not a row of chain, position, instance and clock")
        chain, position, name, clock = int(fields[0]), int(fields[1]), fields[2].replace("\\", ""), fields[3]
        if name not in masters:
            raise Failure(f"{path}:{number}: no instance {name} in the database")
        if not SCAN_FLOP.match(masters[name]):
            raise Failure(f"{path}:{number}: {name} is a {masters[name]}, not a scan flop")
        if clocks.setdefault(chain, clock) != clock:
            raise Failure(f"{path}:{number}: chain {chain} on {clock} and {clocks[chain]}")
        flops = chains.setdefault(chain, {})
        if position in flops:
            raise Failure(f"{path}:{number}: position {position} of chain {chain} listed twice")
        flops[position] = name
    if sorted(chains) != list(range(PORTS)):
        raise Failure(f"{path}: chains {sorted(chains)} listed, {PORTS} expected (0 to {PORTS - 1})")
    seen = {}
    for chain, flops in chains.items():
        if sorted(flops) != list(range(len(flops))):
            raise Failure(f"{path}: positions of chain {chain} are not 0 to {len(flops) - 1}")
        for name in flops.values():
            if name in seen:
                raise Failure(f"{path}: {name} in chain {seen[name]} and chain {chain}")
            seen[name] = chain
    return [[chains[chain][position] for position in sorted(chains[chain])] for chain in range(PORTS)], \
        [clocks[chain] for chain in range(PORTS)]


def make_stimulus(lengths):
    """Bits into each chain, cycle by cycle: four patterns of equal span"""
    span = max(lengths) + MARGIN
    if len(PATTERNS) * span > MAX_CYCLES:
        raise Failure(f"stimulus: a chain of {max(lengths)} flops needs more than {MAX_CYCLES} cycles")
    generator = random.Random(STIMULUS_SEED)
    streams = []
    for chain in range(PORTS):
        bits = [generator.getrandbits(1) for _ in range(span)]
        bits += [1] * span
        bits += [(cycle + chain) % 2 for cycle in range(span)]
        bits += [generator.getrandbits(1) for _ in range(span)]
        streams.append("".join(map(str, bits)))
    return span, streams


def build_simulation(netlist, models, build):
    folder = build / "verilator"
    binary = folder / "scan_shift_sim"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS),
               "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Mdir", str(folder), "-o", binary.name,
               str(BENCH), str(CLOCK_GATE_MODEL), str(netlist)] + [str(model) for model in models]
    run(command, build / "verilator.log", TIMEOUTS["verilator"], "verilator")
    if not binary.is_file():
        raise Failure("verilator: no simulation binary")
    return binary


def simulate(binary, streams, lengths, build):
    """scan_out bits of each chain, once per seed of the unknown initial state"""
    cycles = len(streams[0])
    stimulus = build / "stimulus.txt"
    stimulus.write_text("".join(
        "".join(streams[chain][cycle] for chain in reversed(range(PORTS))) + "\n"
        for cycle in range(cycles)))
    runs = []
    for seed in SEEDS:
        response = build / f"response_{seed}.txt"
        response.unlink(missing_ok=True)
        log = build / f"simulation_{seed}.log"
        run([str(binary.resolve()), f"+stimulus={stimulus}", f"+response={response}",
             f"+cycles={cycles}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"],
            log, TIMEOUTS["simulation"], f"simulation, seed {seed}")
        if "cycles done" not in log.read_text():
            raise Failure(f"simulation, seed {seed}: the bench did not finish, see {log}")
        lines = response.read_text().split() if response.is_file() else []
        if len(lines) != cycles or any(not re.fullmatch(f"[01]{{{PORTS}}}", line) for line in lines):
            raise Failure(f"simulation, seed {seed}: {len(lines)} of {cycles} cycles in {response}")
        runs.append(["".join(line[PORTS - 1 - chain] for line in lines) for chain in range(PORTS)])
    # Ahead of the pattern the chains unload their initial state, which each
    # seed must set differently for the X check below to see anything.
    if all(run[chain][:lengths[chain]] == runs[0][chain][:lengths[chain]]
           for run in runs[1:] for chain in range(PORTS)):
        raise Failure("simulation: every seed gave the same initial state")
    return runs


def judge(chain, clock, length, sent, seen, span):
    """One chain's line and verdict: bits out must be the bits in, length cycles later"""
    cycles = len(sent)
    first = seen[0]
    # Verilator has two states: a bit that changes with the seed of the initial
    # state is one that four-state simulation shows as X.
    unknown = sum(1 for cycle in range(length, cycles)
                  if any(other[cycle] != first[cycle] for other in seen[1:]))
    wrong = {}
    for index, pattern in enumerate(PATTERNS[:-1]):
        start, end = index * span + length, (index + 1) * span + length
        wrong[pattern] = sum(1 for cycle in range(start, end) if first[cycle] != sent[cycle - length])
    passed = unknown == 0 and not any(wrong.values())
    line = f"chain {chain}  {clock:<9}{length:5d} flops  {'PASS' if passed else 'FAIL'}"
    if passed:
        return line, True
    details = [", ".join(f"{pattern} {count} of {span} bits wrong" for pattern, count in wrong.items())]
    if unknown:
        details.append(f"X on {unknown} cycles")
    # The shift length the output fits, if any, over at least one span
    fits = [lag for lag in range(cycles - span + 1)
            if all(other[lag:] == sent[:cycles - lag] for other in seen)]
    details.append(f"shifts as {fits[0]} flops" if fits else "no shift length fits")
    return f"{line}  ({'; '.join(details)})", False


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("database", nargs="?", default="build/scan/katabatic_cir.odb", type=Path)
    parser.add_argument("--chains", type=Path, help="chain order (default: chains.txt beside the database)")
    parser.add_argument("--build", type=Path, default=Path("build/checks/scan_shift"))
    args = parser.parse_args()
    chains_file = args.chains or args.database.parent / "chains.txt"
    build = args.build
    start = time.monotonic()

    try:
        for path in (args.database, chains_file, BENCH, CLOCK_GATE_MODEL, NETLIST_SCRIPT):
            if not path.is_file():
                raise Failure(f"no file {path}")
        if "PDK_ROOT" not in os.environ:
            raise Failure("PDK_ROOT is not set")
        build.mkdir(parents=True, exist_ok=True)
        netlist, masters, macros = write_netlist(args.database.resolve(), build)
        chains, clocks = read_chains(chains_file, masters)
        lengths = [len(flops) for flops in chains]
        flops = sum(1 for master in masters.values() if SCAN_FLOP.match(master))
        print(f"scan shift: {args.database}, {len(masters)} cells, {flops} scan flops, "
              f"{sum(lengths)} in chains from {chains_file}")
        if sum(lengths) < flops:
            print(f"scan shift: scan flops outside the chains: {flops - sum(lengths)}")
        models = write_models(Path(os.environ["PDK_ROOT"]), macros, build)
        binary = build_simulation(netlist, models, build)
        span, streams = make_stimulus(lengths)
        runs = simulate(binary, streams, lengths, build)
    except Failure as failure:
        print(f"scan shift: FAIL, {failure}")
        return 1

    failed = 0
    for chain in range(PORTS):
        line, passed = judge(chain, clocks[chain], lengths[chain], streams[chain],
                             [seen[chain] for seen in runs], span)
        print(line)
        failed += not passed
    seconds = time.monotonic() - start
    verdict = "PASS" if failed == 0 else f"FAIL, {failed} of {PORTS} chains"
    print(f"scan shift: {verdict} ({sum(lengths)} flops, {len(streams[0])} cycles, {seconds:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

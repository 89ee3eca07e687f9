#!/usr/bin/env python3
"""Figures of the integration notes, from a routed build.

Usage: integration_figures.py BUILD_FOLDER [OUTPUT]
(FIG_SPEF_DIR names another folder of sign-off's parasitics.)

Reads the final database, sign-off's extraction that make views used, and the
views (abstract LEF, Liberty models). Runs scripts/integration_figures.tcl once
for each corner, in sessions of their own, and prints the clock insertion
delays, the SRAM clock advance, the worst port slacks, the ring hop figures of
the models, the antenna areas of the LEF's pins and the scan chain lengths.
Any session that fails, any line that it prints and we cannot read, and any
section that comes out empty stop the run with a non-zero exit.
"""

import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TOP = "katabatic_cir"
CORNERS = ("slow", "typ", "fast")


class Failed(Exception):
    pass


def session(build, corner):
    env = dict(os.environ)
    env.update(FIG_ODB=f"{build}/final/{TOP}.odb",
               FIG_CORNER=corner)
    env.setdefault("FIG_SPEF_DIR", f"{build}/views/extraction/signoff/parasitics")
    run = subprocess.run(["openroad", "-no_init", "-exit", "scripts/integration_figures.tcl"],
                         env=env, capture_output=True, text=True, timeout=3600)
    if run.returncode != 0 or "session done" not in run.stdout:
        raise Failed(f"{corner} session failed (exit {run.returncode}):\n{run.stdout[-3000:]}\n{run.stderr[-2000:]}")
    ports, clocks, srams = {}, {}, []
    for line in run.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "ports":
            if len(words) != 6:
                raise Failed(f"{corner}: line not understood: {line}")
            ports[(words[1], words[2])] = (float(words[3]), words[4], words[5])
        elif words[0] == "clock":
            if len(words) != 6:
                raise Failed(f"{corner}: line not understood: {line}")
            clocks[words[1]] = (int(words[2]), *map(float, words[3:6]))
        elif words[0] == "sram":
            if len(words) != 5:
                raise Failed(f"{corner}: line not understood: {line}")
            srams.append((words[1], words[2], float(words[3]), float(words[4])))
    if len(ports) != 12 or set(clocks) != {"clk", "ring_clk"} or not srams:
        raise Failed(f"{corner}: {len(ports)} port figures of 12, clocks {sorted(clocks)}, {len(srams)} SRAM pins")
    return ports, clocks, srams


def liberty_pins(path, prefixes):
    """Timing groups of the pins whose names start with prefixes:
    (related pin, timing type, {table: (index_1, values)})."""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if not match.group(1).startswith(prefixes):
            continue
        start = match.end()
        depth, at = 1, start
        while depth:
            char = text[at]
            depth += {"{": 1, "}": -1}.get(char, 0)
            at += 1
        body = text[start:at]
        arcs = []
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r'timing_type\s*:\s*(\w+)', block)
            if not related or not kind:
                raise Failed(f"{path}: pin {match.group(1)}: timing group without related pin or type")
            tables = {}
            for table in re.finditer(r'(\w+)\((\w+)\)\s*\{(.*?)\}', block, re.S):
                index = re.search(r'index_1\("([^"]+)"\)', table.group(3))
                values = re.search(r'values\("([^"]+)"\)', table.group(3))
                if not values:
                    raise Failed(f"{path}: pin {match.group(1)}: table {table.group(1)} without values")
                tables[table.group(1)] = (
                    [float(v) for v in index.group(1).split(",")] if index else None,
                    [float(v) for v in values.group(1).split(",")])
            arcs.append((related.group(1), kind.group(1), tables))
        pins[match.group(1)] = arcs
    if not pins:
        raise Failed(f"{path}: no pins")
    return pins


def at_load(index, values, load):
    if index is None:
        return values[0]
    for at in range(len(index) - 1):
        if index[at] <= load <= index[at + 1]:
            share = (load - index[at]) / (index[at + 1] - index[at])
            return values[at] + share * (values[at + 1] - values[at])
    raise Failed(f"load {load} outside the table {index}")


def ring_hop(views, corner, load):
    pins = liberty_pins(f"{views}/{TOP}_{corner}.lib", ("ring_out_", "ring_in_"))
    outputs, setups, holds = [], [], []
    for name, arcs in pins.items():
        for related, kind, tables in arcs:
            if related != "ring_clk":
                raise Failed(f"{corner}: {name} timed to {related}")
            if kind == "rising_edge":
                for table in ("cell_rise", "cell_fall"):
                    outputs.append((at_load(*tables[table], load), name))
            elif kind == "setup_rising":
                setups.extend((value, name) for _, values in tables.values() for value in values)
            elif kind == "hold_rising":
                holds.extend((value, name) for _, values in tables.values() for value in values)
    if not outputs or not setups or not holds:
        raise Failed(f"{corner}: ring arcs: {len(outputs)} output, {len(setups)} setup, {len(holds)} hold")
    return max(outputs), min(outputs), max(setups), max(holds)


def antenna(views):
    text = open(f"{views}/{TOP}.lef").read()
    gates, diffusions, inputs, outputs = [], {}, 0, 0
    for match in re.finditer(r'\n  PIN (\S+)\n(.*?)\n  END \1', text, re.S):
        body = match.group(2)
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        direction = re.search(r'DIRECTION (\w+)', body).group(1)
        gate = [float(v) for v in re.findall(r'ANTENNAGATEAREA ([0-9.]+)', body)]
        inputs += direction == "INPUT"
        outputs += direction == "OUTPUT"
        if direction == "INPUT" and gate:
            gates.append(max(gate))
        if "ANTENNADIFFAREA" in body:
            diffusions[direction] = diffusions.get(direction, 0) + 1
    if not inputs or not outputs or not gates:
        raise Failed("no signal pins or no gate areas in the LEF")
    return inputs, outputs, len(gates), min(gates), max(gates), diffusions


def chains(views):
    counts = {}
    for line in open(f"{views}/{TOP}_chains.txt"):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            raise Failed(f"chain line not understood: {line.strip()}")
        counts.setdefault((int(words[0]), words[3]), 0)
        counts[(int(words[0]), words[3])] += 1
    if len(counts) != 8:
        raise Failed(f"{len(counts)} chain and clock pairs, not 8")
    return counts


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    build = sys.argv[1]
    views = f"{build}/views"
    lines = [f"# Integration figures of {build}, written by scripts/integration_figures.py"]
    with ThreadPoolExecutor(3) as pool:
        results = dict(zip(CORNERS, pool.map(lambda corner: session(build, corner), CORNERS)))

    lines.append("## Clock insertion, rise arrivals at the flip-flops' clock pins, no derate (ns)")
    for clock in ("clk", "ring_clk"):
        for corner in CORNERS:
            count, mean, earliest, latest = results[corner][1][clock]
            lines.append(f"{clock:8s} {corner:4s} flops {count:5d} mean {mean:.3f} earliest {earliest:.3f} "
                         f"latest {latest:.3f} spread {latest - earliest:.3f}")

    lines.append("## SRAM clock pins ahead of the mean flip-flop, no derate (ns)")
    for corner in ("slow", "fast"):
        for clock, name, arrival, advance in results[corner][2]:
            lines.append(f"{corner:4s} {clock} {name} arrival {arrival:.3f} ahead {advance:.3f}")

    lines.append("## Worst port slacks with the design's constraints (ns): setup at slow, hold at fast")
    for group in ("sample_inputs", "smp_ready", "cir_tready", "cir_outputs", "ring_inputs", "ring_outputs"):
        setup = results["slow"][0][(group, "max")]
        hold = results["fast"][0][(group, "min")]
        lines.append(f"{group:13s} setup {setup[0]:+.3f} ({setup[1]} -> {setup[2]}) "
                     f"hold {hold[0]:+.3f} ({hold[1]} -> {hold[2]})")

    lines.append("## Ring hop in the Liberty models (ns), outputs at 23.4 fF")
    for corner in ("slow", "fast"):
        latest, earliest, setup, hold = ring_hop(views, corner, 0.0234)
        lines.append(f"{corner:4s} ring_out latest {latest[0]:.3f} ({latest[1]}) earliest {earliest[0]:.3f} "
                     f"({earliest[1]}) ring_in setup at most {setup[0]:.3f} ({setup[1]}) "
                     f"hold at most {hold[0]:.3f} ({hold[1]})")

    inputs, outputs, gated, low, high, diffusions = antenna(views)
    lines.append("## Antenna areas of the LEF's signal pins")
    lines.append(f"inputs {inputs} outputs {outputs} inputs with a gate area {gated} "
                 f"({low:.3f} to {high:.3f} um2) with a diffusion area: inputs {diffusions.get('INPUT', 0)} "
                 f"outputs {diffusions.get('OUTPUT', 0)}")

    lines.append("## Scan chains")
    for (chain, clock), count in sorted(chains(views).items()):
        lines.append(f"chain {chain} {clock} {count}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as file:
            file.write(text)


if __name__ == "__main__":
    try:
        main()
    except (Failed, OSError, subprocess.TimeoutExpired, AttributeError, ValueError, KeyError) as error:
        print(f"integration figures: failed: {error}")
        sys.exit(1)

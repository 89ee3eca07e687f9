"""Bank map and pass schedule of the specification, checked cycle by cycle."""

import sys
from collections import defaultdict
from dataclasses import dataclass

POINTS = 1024
SYMBOL_SAMPLES = 508
SYMBOL_BEATS = 127
GROUP_SIZE = 16
GROUPS = POINTS // GROUP_SIZE

RESULT_LATENCY = 6
BANK_WRITE_LATENCY = RESULT_LATENCY + 1
LOAD_AFTER_READ = 2
LOAD_LATENCY = 4
PASS_GAP = 24
LOADER_CYCLES = 256
SPECTRUM_LATENCY = 17
LAG_READ_LATENCY = 3
LAG_WRITE_AFTER_READ = 4


def digit(position, index):
    return (position >> (2 * index)) & 3


def bank(position):
    return digit(position, 4) ^ digit(position, 3) ^ digit(position, 2) ^ digit(position, 1) ^ digit(position, 0)


def address(position):
    return position >> 2


def bitrev(position):
    return int(f"{position:010b}"[::-1], 2)


# Slot tables

FORWARD_SLOTS = [
    [(0, 8, 1, 9), (4, 12, 6, 14), (2, 10, 3, 11), (5, 13, 7, 15)],
    [(0, 4, 8, 12), (2, 6, 10, 14), (1, 5, 3, 7), (9, 13, 11, 15)],
    [(8, 10, 12, 14), (0, 2, 1, 3), (4, 6, 5, 7), (9, 11, 13, 15)],
    [(0, 1, 2, 3), (4, 5, 6, 7), (8, 9, 10, 11), (12, 13, 14, 15)],
]

INVERSE_SLOTS = [
    [(0, 1, 2, 3), (4, 5, 6, 7), (8, 9, 10, 11), (12, 13, 14, 15)],
    [(0, 2, 1, 3), (4, 6, 5, 7), (8, 10, 12, 14), (9, 11, 13, 15)],
    [(0, 4, 1, 5), (8, 12, 10, 14), (2, 6, 3, 7), (9, 13, 11, 15)],
    [(0, 8, 4, 12), (2, 10, 6, 14), (1, 9, 5, 13), (3, 11, 7, 15)],
]


def two_stage_slots(first_bit):
    """Slot j of both stages holds local indices 4j to 4j + 3."""
    stages = []
    for bit in (first_bit, 1 - first_bit):
        slots = []
        for slot in range(4):
            low = [index for index in range(4 * slot, 4 * slot + 4) if not index & (1 << bit)]
            slots.append((low[0], low[0] | (1 << bit), low[1], low[1] | (1 << bit)))
        stages.append(slots)
    return stages


@dataclass
class Pass:
    name: str
    first_stage: int
    stages: int
    high_digit: int
    low_digit: int
    slots: list
    inverse: bool

    def local_bit(self, stage):
        """Local index bit that a stage of this pass pairs."""
        global_bit = stage if self.inverse else 9 - stage
        for local_digit, position_digit in ((1, self.high_digit), (0, self.low_digit)):
            if global_bit // 2 == position_digit:
                return 2 * local_digit + global_bit % 2
        raise ValueError(f"{self.name}: stage {stage} pairs bit {global_bit} outside the group")

    def position(self, group, local):
        fixed = [d for d in range(4, -1, -1) if d not in (self.high_digit, self.low_digit)]
        value = (local >> 2) << (2 * self.high_digit) | (local & 3) << (2 * self.low_digit)
        for rank, position_digit in enumerate(fixed):
            value |= ((group >> (2 * (len(fixed) - 1 - rank))) & 3) << (2 * position_digit)
        return value


def make_passes(forward_slots=FORWARD_SLOTS, inverse_slots=INVERSE_SLOTS):
    return [
        Pass("forward 1", 0, 4, 4, 3, forward_slots, False),
        Pass("forward 2", 4, 4, 2, 1, forward_slots, False),
        Pass("forward 3", 8, 2, 1, 0, two_stage_slots(1), False),
        Pass("inverse 1", 0, 2, 1, 0, two_stage_slots(0), True),
        Pass("inverse 2", 2, 4, 2, 1, inverse_slots, True),
        Pass("inverse 3", 6, 4, 4, 3, inverse_slots, True),
    ]


# Timeline of one pass

@dataclass
class PassTimeline:
    reads: list
    entry_writes: list
    bank_reads: list
    bank_writes: list
    first_cycle: int
    last_cycle: int
    last_stage_reads: list
    first_read: int
    last_read: int


def pass_timeline(layout, start):
    """Events of a pass whose pair 0 starts at cycle start."""
    period = 8 * layout.stages
    reads = []
    entry_writes = []
    bank_reads = []
    bank_writes = []
    last_stage_reads = []
    last = layout.stages - 1
    for pair in range(GROUPS // 2):
        begin = start + pair * period
        for half in range(2):
            group = 2 * pair + half
            for stage in range(layout.stages):
                for slot, indices in enumerate(layout.slots[stage]):
                    cycle = begin + 8 * stage + 4 * half + slot
                    for index in indices:
                        reads.append((cycle, half, index, (group, stage - 1)))
                    if stage < last:
                        for index in indices:
                            entry_writes.append((cycle + RESULT_LATENCY, half, index, (group, stage)))
                        continue
                    positions = [layout.position(group, index) for index in indices]
                    bank_writes.append((cycle + BANK_WRITE_LATENCY, positions))
                    last_stage_reads.append((cycle, group, positions))

                    # the same half's next group loads into these entries
                    load = cycle + LOAD_AFTER_READ - period
                    loaded = [layout.position(group, index) for index in indices]
                    bank_reads.append((load - LOAD_LATENCY, loaded))
                    for index in indices:
                        entry_writes.append((load, half, index, (group, -1)))
    first = min(cycle for cycle, _ in bank_reads)
    final = max(cycle for cycle, _ in bank_writes)
    return PassTimeline(reads, entry_writes, bank_reads, bank_writes, first, final, last_stage_reads,
                        start, max(cycle for cycle, *_ in reads))


# Checks

class CheckFailed(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailed(message)


def check_pairs(layout):
    """(a) Each stage's slots are a partition of the group into pairs of the right bit."""
    for stage in range(layout.stages):
        bit = layout.local_bit(layout.first_stage + stage)
        indices = [index for slot in layout.slots[stage] for index in slot]
        require(sorted(indices) == list(range(GROUP_SIZE)),
                f"{layout.name} stage {stage}: slots do not cover the 16 entries once")
        for slot, entries in enumerate(layout.slots[stage]):
            for low, high in (entries[0:2], entries[2:4]):
                require(low ^ high == 1 << bit and low < high,
                        f"{layout.name} stage {stage} slot {slot}: ({low}, {high}) is not a pair of local bit {bit}")

    expected_bit = 9 - layout.first_stage if not layout.inverse else layout.first_stage
    for group in range(GROUPS):
        for stage in range(layout.stages):
            global_bit = expected_bit - stage if not layout.inverse else expected_bit + stage
            for entries in layout.slots[stage]:
                for low, high in (entries[0:2], entries[2:4]):
                    require(layout.position(group, low) ^ layout.position(group, high) == 1 << global_bit,
                            f"{layout.name} group {group}: ({low}, {high}) does not pair position bit {global_bit}")
    covered = sorted(layout.position(group, local) for group in range(GROUPS) for local in range(GROUP_SIZE))
    require(covered == list(range(POINTS)), f"{layout.name}: groups do not cover the 1,024 positions")


def check_seven_cycle_rule(layout):
    """(b) A stage k + 1 read in slot j uses only stage k results of slots 0 to j + 1."""
    for stage in range(1, layout.stages):
        produced = {index: slot for slot, entries in enumerate(layout.slots[stage - 1]) for index in entries}
        for slot, entries in enumerate(layout.slots[stage]):
            for index in entries:
                require(produced[index] <= slot + 1,
                        f"{layout.name} stage {stage} slot {slot} reads entry {index} "
                        f"of stage {stage - 1} slot {produced[index]}")


def check_entries(layout, timeline):
    """Every operand-file read sees the value of its group and previous stage."""
    events = defaultdict(list)
    for cycle, half, index, tag in timeline.entry_writes:
        events[(half, index)].append((cycle, tag))
    for history in events.values():
        history.sort()
    for cycle, half, index, tag in timeline.reads:
        visible = [written for written in events[(half, index)] if written[0] < cycle]
        require(visible and visible[-1][1] == tag,
                f"{layout.name}: half {half} entry {index} read in cycle {cycle} sees "
                f"{visible[-1][1] if visible else 'nothing'}, needs group {tag[0]} stage {tag[1]}")
    for (half, index), history in events.items():
        cycles = [cycle for cycle, _ in history]
        require(len(cycles) == len(set(cycles)), f"{layout.name}: half {half} entry {index} written twice in a cycle")

    kinds = defaultdict(set)
    for cycle, half, _, tag in timeline.entry_writes:
        kinds[(cycle, half)].add("load" if tag[1] < 0 else "result")
    for (cycle, half), seen in kinds.items():
        require(len(seen) == 1, f"{layout.name}: results and loads both write half {half} in cycle {cycle}")


def check_four_banks(name, accesses):
    """(c) and (d) One request a bank per cycle."""
    per_cycle = defaultdict(list)
    for cycle, positions in accesses:
        per_cycle[cycle] += positions
    for cycle, positions in per_cycle.items():
        banks = [bank(position) for position in positions]
        require(len(banks) == len(set(banks)), f"{name}: cycle {cycle} hits banks {banks}")


def check_read_write(name, bank_reads, bank_writes):
    """(e) No bank is read and written at one address in one cycle."""
    written = defaultdict(set)
    for cycle, positions in bank_writes:
        written[cycle].update((bank(p), address(p)) for p in positions)
    for cycle, positions in bank_reads:
        for position in positions:
            require((bank(position), address(position)) not in written[cycle],
                    f"{name}: bank {bank(position)} address {address(position)} read and written in cycle {cycle}")


def check_order(name, writes, reads, earlier):
    """Each position is read only after the write it needs has reached the bank."""
    written = {}
    for cycle, positions in writes:
        for position in positions:
            written[position] = cycle
    for cycle, positions in reads:
        for position in positions:
            if earlier:
                require(cycle > written[position],
                        f"{name}: position {position} read in cycle {cycle} before its write in {written[position]}")
            else:
                require(cycle < written[position],
                        f"{name}: position {position} overwritten in cycle {written[position]} before its read in {cycle}")


# Other steps

def loader_timeline(start):
    """Beat b arrives in cycle start + 2b; the m + 1,016 copies follow the last beat."""
    writes = []
    for beat in range(SYMBOL_BEATS):
        positions = [4 * beat + sample for sample in range(4)]
        writes.append((start + 2 * beat + 1, positions))
        writes.append((start + 2 * beat + 2, [p + SYMBOL_SAMPLES for p in positions]))
    for beat in range(2):
        positions = [4 * beat + sample + 2 * SYMBOL_SAMPLES for sample in range(4)]
        writes.append((start + 2 * SYMBOL_BEATS + 1 + beat, positions))
    return writes


def code_loader_timeline(start):
    return [(start + cycle, [4 * cycle + sample for sample in range(4)]) for cycle in range(POINTS // 4)]


def spectrum_timeline(start):
    reads = []
    writes = []
    for sequence in range(POINTS):
        position = bitrev((sequence + 512) % POINTS)
        reads.append((start + sequence, [position]))
        writes.append((start + sequence + SPECTRUM_LATENCY, [position]))
    return reads, writes


def store_timeline(start):
    reads = []
    for word in range(POINTS // 4):
        bins = [2 * word, 2 * word + 1, 512 + 2 * word, 513 + 2 * word]
        reads.append((start + word, [bitrev(k) for k in bins]))
    return reads


def check_all_positions(name, accesses):
    positions = sorted(p for _, group in accesses for p in group)
    require(positions == list(range(POINTS)), f"{name}: does not touch each position once")


# Accumulator

def accumulator_finish(last_stage_reads, whole_delay=0):
    """Cycle in which the last lag reaches cir0 or cir1.

    A kept output arrives one transport cycle after the butterfly result. Each
    single-port memory takes a read, and the write of the same lag four cycles
    later, so queued lags wait for a free port cycle.
    """
    arrivals = []
    for cycle, _, positions in last_stage_reads:
        for position in positions:
            if 4 <= position <= 511:
                lag = (position - whole_delay) % SYMBOL_SAMPLES
                arrivals.append((cycle + BANK_WRITE_LATENCY, lag >> 8))
    busy = defaultdict(set)
    finish = 0
    for arrival, memory in sorted(arrivals):
        read = arrival
        while read in busy[memory] or read + LAG_WRITE_AFTER_READ in busy[memory]:
            read += 1
        busy[memory].update((read, read + LAG_WRITE_AFTER_READ))
        finish = max(finish, read + LAG_WRITE_AFTER_READ + 1)
    return finish


# Symbol and setup

def check_pass(layout, timeline, previous_writes):
    check_entries(layout, timeline)
    check_four_banks(f"{layout.name} loads", timeline.bank_reads)
    check_four_banks(f"{layout.name} writes", timeline.bank_writes)
    check_all_positions(f"{layout.name} loads", timeline.bank_reads)
    check_all_positions(f"{layout.name} writes", timeline.bank_writes)
    check_read_write(layout.name, timeline.bank_reads, timeline.bank_writes)
    check_order(f"{layout.name} after the previous step", previous_writes, timeline.bank_reads, earlier=True)
    check_order(layout.name, timeline.bank_writes, timeline.bank_reads, earlier=False)


@dataclass
class Step:
    name: str
    first_read: int
    last_read: int
    first_bank_read: int
    last_bank_write: int


def boundary_need(previous, step):
    """Smallest gap after which the step's first bank read follows the previous step's last write."""
    drain = previous.last_bank_write - previous.last_read
    fill = step.first_read - step.first_bank_read
    return drain + fill


def run_symbol(passes, gaps):
    """Lay out one symbol with the given idle cycles before each step and run every check."""
    gaps = iter(gaps)
    writes = loader_timeline(0)
    check_four_banks("loader", writes)
    check_all_positions("loader", writes)
    steps = [Step("load", 0, LOADER_CYCLES - 1, 0, max(cycle for cycle, _ in writes))]
    previous_writes = writes

    for layout in passes:
        if layout.name == "inverse 1":
            start = steps[-1].last_read + 1 + next(gaps)
            reads, writes = spectrum_timeline(start)
            check_four_banks("spectrum reads", reads)
            check_four_banks("spectrum writes", writes)
            check_read_write("spectrum", reads, writes)
            check_order("spectrum after forward 3", previous_writes, reads, earlier=True)
            check_order("spectrum", writes, reads, earlier=False)
            steps.append(Step("spectrum", start, start + POINTS - 1, start, max(cycle for cycle, _ in writes)))
            previous_writes = writes

        timeline = pass_timeline(layout, steps[-1].last_read + 1 + next(gaps))
        check_pass(layout, timeline, previous_writes)
        steps.append(Step(layout.name, timeline.first_read, timeline.last_read,
                          timeline.first_cycle, timeline.last_cycle))
        previous_writes = timeline.bank_writes
    return steps, accumulator_finish(timeline.last_stage_reads)


def run_setup(passes, gap):
    writes = code_loader_timeline(0)
    check_four_banks("code loader", writes)
    check_all_positions("code loader", writes)
    steps = [Step("code load", 0, len(writes) - 1, 0, max(cycle for cycle, _ in writes))]
    previous_writes = writes
    for layout in passes[:3]:
        timeline = pass_timeline(layout, steps[-1].last_read + 1 + gap)
        check_pass(layout, timeline, previous_writes)
        steps.append(Step(f"code {layout.name}", timeline.first_read, timeline.last_read,
                          timeline.first_cycle, timeline.last_cycle))
        previous_writes = timeline.bank_writes
    start = steps[-1].last_read + 1 + gap
    reads = store_timeline(start)
    check_four_banks("store pass", reads)
    check_all_positions("store pass", reads)
    check_order("store pass", previous_writes, reads, earlier=True)
    steps.append(Step("store", start, max(cycle for cycle, _ in reads), start, max(cycle for cycle, _ in reads)))
    return steps


def main():
    passes = make_passes()
    boundaries = 7
    try:
        for layout in passes:
            check_pairs(layout)
            check_seven_cycle_rule(layout)
        steps, finish = run_symbol(passes, [PASS_GAP] * boundaries)
        setup = run_setup(passes, PASS_GAP)
        needs = [boundary_need(before, after) for before, after in zip(steps, steps[1:])]
        _, rule_finish = run_symbol(passes, needs)
    except CheckFailed as failure:
        print(f"FAIL  {failure}")
        return 1
    print("pass  slot tables pair the right bits, meet the seven-cycle rule and cover every group")
    print("pass  loads, last-stage writes, loader, spectrum step and store pass use four banks a cycle")
    print("pass  no bank is read and written at one address in one cycle, every read follows its write")
    print("pass  operand-file reads see their own group and stage, loads and results never share a half")

    print(f"symbol with {PASS_GAP} idle cycles between steps, first beat in cycle 0:")
    print("  step        operand reads    bank use          idle  idle for the last write")
    for index, step in enumerate(steps):
        line = f"  {step.name:10s} {step.first_read:5d} to {step.last_read:5d}  " \
               f"{step.first_bank_read:5d} to {step.last_bank_write:5d}"
        if index:
            line += f"  {step.first_read - steps[index - 1].last_read - 1:4d}  {needs[index - 1]:4d}"
        print(line)
    print(f"block_cycles estimate {finish} (last lag written in that cycle)")
    print(f"block_cycles {rule_finish} when each step waits just for the previous step's last bank write")
    print(f"code setup estimate {setup[-1].last_read + 1} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Bit-exact reference model of the Katabatic-CIR engine."""

import math
import sys
from dataclasses import dataclass, field

POINTS = 1024
SYMBOL_SAMPLES = 508
SYMBOL_BEATS = 127
CODE_LENGTH = 127
FIRST_KEPT = 4
LAST_KEPT = 511
FRACTION_BITS = 14
DELAY_MODULUS = SYMBOL_SAMPLES << FRACTION_BITS
PHASE_MASK = (1 << 16) - 1
THETA_MASK = (1 << 24) - 1
SAT_COUNT_MAX = 65535
DROP_COUNT_MAX = 255

DIF = 0
DIT = 1
MUL = 2


# Numbers

def rnd(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def saturate(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if x > high:
        return high, True
    if x < low:
        return low, True
    return x, False


def sat16(x):
    return saturate(x, 16)[0]


def sat24(x):
    return saturate(x, 24)[0]


def clog2(value):
    level = 0
    while (1 << level) < value:
        level += 1
    return level


def l1(z):
    return abs(z[0]) + abs(z[1])


def cmul(b, w):
    return b[0] * w[0] - b[1] * w[1], b[0] * w[1] + b[1] * w[0]


def p15(b, w):
    real, imag = cmul(b, w)
    return rnd(real, 15), rnd(imag, 15)


QUARTER_WAVE = [math.floor(32767 * math.cos(math.pi * j / 512) + 0.5) for j in range(257)]


def cosq(angle):
    quadrant, rest = divmod(angle & 1023, 256)
    if quadrant == 0:
        return QUARTER_WAVE[rest]
    if quadrant == 1:
        return -QUARTER_WAVE[256 - rest]
    if quadrant == 2:
        return -QUARTER_WAVE[rest]
    return QUARTER_WAVE[256 - rest]


def sinq(angle):
    return cosq((angle - 256) % 1024)


def forward_twiddle(angle):
    return cosq(angle), -sinq(angle)


def inverse_twiddle(angle):
    return cosq(angle), sinq(angle)


def bitrev(position):
    return int(f"{position:010b}"[::-1], 2)


# Butterflies

def shift_and_clamp(z, shift):
    real, real_clamped = saturate(rnd(z[0], shift), 16)
    imag, imag_clamped = saturate(rnd(z[1], shift), 16)
    return (real, imag), real_clamped or imag_clamped


def butterfly(a, b, w, mode, shift):
    """Return out0, out1 and the number of results that clamped."""
    if mode == DIF:
        total = (a[0] + b[0], a[1] + b[1])
        product = p15((a[0] - b[0], a[1] - b[1]), w)
        out0, sat0 = shift_and_clamp(total, shift)
        out1, sat1 = shift_and_clamp(product, shift)
        return out0, out1, int(sat0) + int(sat1)
    product = p15(b, w)
    if mode == MUL:
        out0, sat0 = shift_and_clamp(product, shift)
        return out0, None, int(sat0)
    out0, sat0 = shift_and_clamp((a[0] + product[0], a[1] + product[1]), shift)
    out1, sat1 = shift_and_clamp((a[0] - product[0], a[1] - product[1]), shift)
    return out0, out1, int(sat0) + int(sat1)


def conj_saturating(z):
    imag, clamped = saturate(-z[1], 16)
    return (z[0], imag), clamped


# Transforms

FORWARD_PASSES = (4, 4, 2)
INVERSE_PASSES = (2, 4, 4)


def pass_shifts(peak, stages):
    """Block exponent H of a pass and the shift of each of its stages."""
    exponent = max(0, clog2(peak) + stages - 15)
    if exponent <= stages:
        return exponent, [1] * exponent + [0] * (stages - exponent)
    return exponent, [2] + [1] * (stages - 1)


def forward_stage(values, stage, shift):
    half = 512 >> stage
    saturations = 0
    for low in range(POINTS):
        if low & half:
            continue
        twiddle = forward_twiddle((low & (half - 1)) << stage)
        out0, out1, count = butterfly(values[low], values[low + half], twiddle, DIF, shift)
        values[low] = out0
        values[low + half] = out1
        saturations += count
    return saturations


def inverse_stage(values, stage, shift):
    half = 1 << stage
    saturations = 0
    for low in range(POINTS):
        if low & half:
            continue
        twiddle = inverse_twiddle((low & (half - 1)) << (9 - stage))
        out0, out1, count = butterfly(values[low], values[low + half], twiddle, DIT, shift)
        values[low] = out0
        values[low + half] = out1
        saturations += count
    return saturations


@dataclass
class TransformResult:
    exponent: int
    peak: int
    saturations: int
    pass_exponents: list


def transform(values, peak, inverse):
    """Run the three passes in place; peak is B of the first pass."""
    passes = INVERSE_PASSES if inverse else FORWARD_PASSES
    run_stage = inverse_stage if inverse else forward_stage
    stage = 0
    exponent = 0
    saturations = 0
    pass_exponents = []
    for stages in passes:
        pass_exponent, shifts = pass_shifts(peak, stages)
        pass_exponents.append(pass_exponent)
        exponent += pass_exponent
        for shift in shifts:
            saturations += run_stage(values, stage, shift)
            stage += 1
        peak = max(l1(z) for z in values)
    return TransformResult(exponent, peak, saturations, pass_exponents)


# Configuration

@dataclass
class Config:
    block_count: int = 1
    ref_exp: int = 0
    amplitude: int = 0x2000
    delay_start: int = 0
    delay_step: int = 0
    phase_start: int = 0
    phase_step: int = 0
    irq_enable: int = 0
    code: list = field(default_factory=lambda: [0] * CODE_LENGTH)

    def image(self, zero_bits=0b00):
        """Register image of addresses 0x00 to 0x3F."""
        registers = [0] * 64
        registers[0x04] = self.irq_enable & 0x3F
        registers[0x05] = self.block_count & 0xFF
        registers[0x06] = self.ref_exp & 0x3F
        put_field(registers, 0x07, 2, self.amplitude & 0x7FFF)
        put_field(registers, 0x09, 3, self.delay_start & 0x7FFFFF)
        put_field(registers, 0x0C, 3, self.delay_step & 0xFFFFFF)
        put_field(registers, 0x0F, 2, self.phase_start & PHASE_MASK)
        put_field(registers, 0x11, 2, self.phase_step & PHASE_MASK)
        for index, element in enumerate(self.code):
            bits = {0: zero_bits, 1: 0b01, -1: 0b11}[element]
            registers[0x20 + index // 4] |= bits << (2 * (index % 4))
        return registers

    @classmethod
    def from_image(cls, registers):
        code = []
        for index in range(CODE_LENGTH):
            bits = (registers[0x20 + index // 4] >> (2 * (index % 4))) & 3
            code.append({0b00: 0, 0b01: 1, 0b10: 0, 0b11: -1}[bits])
        delay_step = get_field(registers, 0x0C, 3)
        if delay_step & 0x800000:
            delay_step -= 1 << 24
        return cls(
            block_count=registers[0x05],
            ref_exp=registers[0x06] & 0x3F,
            amplitude=get_field(registers, 0x07, 2) & 0x7FFF,
            delay_start=get_field(registers, 0x09, 3) & 0x7FFFFF,
            delay_step=delay_step,
            phase_start=get_field(registers, 0x0F, 2),
            phase_step=get_field(registers, 0x11, 2),
            irq_enable=registers[0x04] & 0x3F,
            code=code,
        )

    def symbols_per_packet(self):
        return max(1, self.block_count & 0xFF)

    def start_delay(self):
        whole = (self.delay_start >> FRACTION_BITS) & 0x1FF
        fraction = self.delay_start & ((1 << FRACTION_BITS) - 1)
        if whole >= SYMBOL_SAMPLES:
            whole -= SYMBOL_SAMPLES
        return (whole << FRACTION_BITS) | fraction


def put_field(registers, address, width, value):
    for offset in range(width):
        registers[address + offset] = (value >> (8 * offset)) & 0xFF


def get_field(registers, address, width):
    return sum(registers[address + offset] << (8 * offset) for offset in range(width))


def split_delay(delay):
    """Whole-sample delay n and fraction f (units of 2^-14) of a delay."""
    whole = delay >> FRACTION_BITS
    fraction = delay & ((1 << FRACTION_BITS) - 1)
    if fraction < (1 << (FRACTION_BITS - 1)):
        return whole, fraction
    return (whole + 1) % SYMBOL_SAMPLES, fraction - (1 << FRACTION_BITS)


def symbol_delay(config, index):
    return (config.start_delay() + index * config.delay_step) % DELAY_MODULUS


def symbol_phase(config, index):
    return (config.phase_start + index * config.phase_step) & PHASE_MASK


# Code setup

@dataclass
class CodeSpectrum:
    bins: list
    exponent: int
    peak: int
    saturations: int


def expand_code(config):
    values = [(0, 0)] * POINTS
    for index, element in enumerate(config.code):
        values[4 * index] = (element * config.amplitude, 0)
    return values


def code_setup(config):
    values = expand_code(config)
    peak = max(l1(z) for z in values)
    result = transform(values, peak, inverse=False)
    saturations = result.saturations

    # store pass
    bins = [None] * POINTS
    for k in range(POINTS):
        bins[k], clamped = conj_saturating(values[bitrev(k)])
        saturations += int(clamped)
    return CodeSpectrum(bins, result.exponent, result.peak, saturations)


# Symbol processing

def load_symbol(samples):
    values = [None] * POINTS
    for position in range(POINTS):
        values[position] = samples[position % SYMBOL_SAMPLES]
    peak = max(l1(z) for z in samples)
    return values, peak


@dataclass
class SymbolResult:
    outputs: list
    exponent: int
    whole_delay: int
    saturations: int
    forward_exponent: int
    spectrum_exponent: int
    inverse_exponent: int


def spectrum_step(values, code, spectrum_shift, fraction, phase):
    saturations = 0
    theta = (256 * phase - 512 * fraction) & THETA_MASK
    peak = 0
    for sequence in range(POINTS):
        k = (sequence + 512) % POINTS
        position = bitrev(k)
        angle = ((theta + (1 << 13)) >> 14) % POINTS
        ramp = (cosq(angle), sinq(angle))
        product, _, count0 = butterfly(None, values[position], code.bins[k], MUL, spectrum_shift)
        rotated, _, count1 = butterfly(None, product, ramp, MUL, 0)
        values[position] = rotated
        saturations += count0 + count1
        peak = max(peak, l1(rotated))
        theta = (theta + fraction) & THETA_MASK
    return peak, saturations


def process_symbol(samples, code, delay, phase, whole_delay_on_ramp=False):
    """One folded symbol; whole_delay_on_ramp gives the rejected modulo-1,024 shift."""
    values, peak = load_symbol(samples)
    forward = transform(values, peak, inverse=False)
    spectrum_shift = max(0, clog2(forward.peak) + clog2(code.peak) - 30)
    whole, fraction = split_delay(delay)
    if whole_delay_on_ramp:
        whole, fraction = 0, delay
    spectrum_peak, spectrum_saturations = spectrum_step(values, code, spectrum_shift, fraction, phase)
    inverse = transform(values, spectrum_peak, inverse=True)
    exponent = forward.exponent + code.exponent + spectrum_shift + inverse.exponent
    saturations = forward.saturations + spectrum_saturations + inverse.saturations
    return SymbolResult(values, exponent, whole, saturations,
                        forward.exponent, spectrum_shift, inverse.exponent)


# Accumulation

def align(value, shift):
    if shift >= 0:
        return saturate(value << shift, 24)
    return rnd(value, min(-shift, 17)), False


def accumulate(cir, result, ref_exp, first):
    """Add a symbol's kept outputs into cir; return the CIR saturation count."""
    shift = result.exponent - ref_exp
    saturations = 0
    for output in range(FIRST_KEPT, LAST_KEPT + 1):
        lag = (output - result.whole_delay) % SYMBOL_SAMPLES
        clamped = False
        aligned = []
        for part in result.outputs[output]:
            value, part_clamped = align(part, shift)
            clamped = clamped or part_clamped
            aligned.append(value)
        if not first:
            for index in range(2):
                aligned[index], part_clamped = saturate(cir[lag][index] + aligned[index], 24)
                clamped = clamped or part_clamped
        cir[lag] = tuple(aligned)
        saturations += int(clamped)
    return saturations


# Engine with framing

@dataclass
class Beat:
    samples: list
    first: bool = False
    last: bool = False

    def hex(self):
        word = (int(self.first) << 129) | (int(self.last) << 128)
        for index, (real, imag) in enumerate(self.samples):
            word |= (((real & 0xFFFF) << 16) | (imag & 0xFFFF)) << (32 * index)
        return f"{word:033x}"

    @classmethod
    def from_hex(cls, line):
        word = int(line, 16)
        samples = []
        for index in range(4):
            sample = (word >> (32 * index)) & 0xFFFFFFFF
            samples.append((signed(sample >> 16, 16), signed(sample & 0xFFFF, 16)))
        return cls(samples, bool((word >> 129) & 1), bool((word >> 128) & 1))


def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def symbol_beats(samples, first=False):
    beats = [Beat(list(samples[4 * b:4 * b + 4])) for b in range(SYMBOL_BEATS)]
    beats[0].first = first
    beats[-1].last = True
    return beats


@dataclass
class Counters:
    beats: int = 0
    cirs: int = 0
    sat_fft: int = 0
    sat_cir: int = 0
    drops: int = 0
    last_exponent: int = 0
    cuts: int = 0
    strays: int = 0

    def registers(self):
        return [
            self.beats,
            self.cirs,
            min(self.sat_fft, SAT_COUNT_MAX),
            min(self.sat_cir, SAT_COUNT_MAX),
            min(self.drops, DROP_COUNT_MAX),
            self.last_exponent & 0x3F,
            self.cuts,
            self.strays,
        ]


@dataclass
class SymbolRecord:
    packet: int
    index: int
    dropped: bool
    result: SymbolResult = None
    cir_saturations: int = 0


class Engine:
    """Compute domain from a clean start with one configuration."""

    def __init__(self, config, whole_delay_on_ramp=False):
        self.config = config
        self.whole_delay_on_ramp = whole_delay_on_ramp
        self.code = code_setup(config)
        self.counters = Counters(sat_fft=self.code.saturations)
        self.cirs = []
        self.symbols = []
        self.packet = 0
        self.in_packet = False
        self.discarding = False
        self.pending = []

    def start_packet(self):
        self.in_packet = True
        self.discarding = False
        self.pending = []
        self.symbol_index = 0
        self.written = False
        self.cir = [(0, 0)] * SYMBOL_SAMPLES

    def finish_symbol(self, dropped):
        record = SymbolRecord(self.packet, self.symbol_index, dropped)
        if not dropped:
            samples = [z for beat in self.pending for z in beat.samples]
            delay = symbol_delay(self.config, self.symbol_index)
            phase = symbol_phase(self.config, self.symbol_index)
            result = process_symbol(samples, self.code, delay, phase, self.whole_delay_on_ramp)
            record.result = result
            record.cir_saturations = accumulate(self.cir, result, self.config.ref_exp, not self.written)
            self.counters.sat_fft += result.saturations
            self.counters.sat_cir += record.cir_saturations
            self.counters.last_exponent = result.exponent
            self.written = True
        self.symbols.append(record)
        self.pending = []
        self.discarding = False
        self.symbol_index += 1
        if self.symbol_index == self.config.symbols_per_packet():
            self.cirs.append(list(self.cir))
            self.counters.cirs += 1
            self.in_packet = False
            self.packet += 1

    def beat(self, beat):
        self.counters.beats += 1
        if beat.first:
            if self.in_packet:
                self.counters.cuts += 1
                self.packet += 1
            self.start_packet()
        elif not self.in_packet:
            self.counters.strays += 1
            return

        # A symbol that misses its smp_last is dropped at its 127th beat. When
        # the packet goes on, its beats are discarded up to the next smp_last.
        if self.discarding:
            if beat.last:
                self.discarding = False
            return

        self.pending.append(beat)
        if beat.last:
            dropped = len(self.pending) != SYMBOL_BEATS
            self.counters.drops += int(dropped)
            self.finish_symbol(dropped)
        elif len(self.pending) == SYMBOL_BEATS:
            self.counters.drops += 1
            self.finish_symbol(dropped=True)
            self.discarding = self.in_packet

    def run(self, beats):
        for beat in beats:
            self.beat(beat)
        return self


def run_stream(config, beats, whole_delay_on_ramp=False):
    """Streamed CIRs and counters of a beat stream from a clean start."""
    engine = Engine(config, whole_delay_on_ramp).run(beats)
    return engine.cirs, engine.counters


# Case files

def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def read_image(path):
    registers = [int(line, 16) for line in read_lines(path)]
    if len(registers) != 64:
        raise ValueError(f"{path}: {len(registers)} registers, expected 64")
    return registers


def cir_lines(cir):
    return [f"{real & 0xFFFFFFFF:08x}{imag & 0xFFFFFFFF:08x}" for real, imag in cir]


def case_lines(engine):
    cir = [line for streamed in engine.cirs for line in cir_lines(streamed)]
    summary = [f"{word & 0xFFFFFFFF:08x}" for word in engine.counters.registers()]
    return cir, summary


def write_case(prefix, config, beats, zero_bits=0b00):
    """Write the four files of a case and return the engine that made them."""
    engine = Engine(config).run(beats)
    cir, summary = case_lines(engine)
    write_lines(prefix + ".cfg.hex", [f"{value:02x}" for value in config.image(zero_bits)])
    write_lines(prefix + ".smp.hex", [beat.hex() for beat in beats])
    write_lines(prefix + ".cir.hex", cir)
    write_lines(prefix + ".sum.hex", summary)
    return engine


def check_case(prefix):
    """Rerun a case from its register image and beats; True when the files agree."""
    config = Config.from_image(read_image(prefix + ".cfg.hex"))
    beats = [Beat.from_hex(line) for line in read_lines(prefix + ".smp.hex")]
    engine = Engine(config).run(beats)
    cir, summary = case_lines(engine)
    cir_match = cir == read_lines(prefix + ".cir.hex")
    summary_match = summary == read_lines(prefix + ".sum.hex")
    print(f"{'pass' if cir_match and summary_match else 'FAIL'}  {prefix}: "
          f"{len(cir) // SYMBOL_SAMPLES} CIRs {'match' if cir_match else 'differ'}, "
          f"summary {'matches' if summary_match else 'differs'}")
    return cir_match and summary_match


# Self-test against floating point

def float_correlation(samples, config, delay, phase, exponent):
    """Expected inverse outputs from numpy, scaled like the hardware."""
    import numpy as np

    extended = np.array([complex(*samples[m % SYMBOL_SAMPLES]) for m in range(POINTS)])
    code = np.zeros(POINTS, dtype=complex)
    code[0:4 * CODE_LENGTH:4] = np.array(config.code) * config.amplitude
    whole, fraction = split_delay(delay)
    signed_bin = np.fft.fftfreq(POINTS) * POINTS
    turns = (256 * phase + signed_bin * fraction) / 2.0 ** 24
    spectrum = np.fft.fft(extended) * np.conj(np.fft.fft(code)) * np.exp(2j * np.pi * turns)
    return np.fft.ifft(spectrum) * POINTS / 2.0 ** (15 + exponent)


def selftest_channel(config, paths, seed, noise=30.0, level=9000.0):
    import numpy as np

    rng = np.random.default_rng(seed)
    chips = np.zeros(SYMBOL_SAMPLES, dtype=complex)
    chips[0::4] = config.code
    spectrum = np.fft.fft(chips)
    signed_bin = np.fft.fftfreq(SYMBOL_SAMPLES) * SYMBOL_SAMPLES
    signal = np.zeros(SYMBOL_SAMPLES, dtype=complex)
    for lag, gain in paths:
        signal += gain * np.fft.ifft(spectrum * np.exp(-2j * np.pi * signed_bin * lag / SYMBOL_SAMPLES))
    signal *= level / np.max(np.abs(np.concatenate([signal.real, signal.imag])))
    signal += noise * (rng.standard_normal(SYMBOL_SAMPLES) + 1j * rng.standard_normal(SYMBOL_SAMPLES))
    return [(int(round(z.real)), int(round(z.imag))) for z in signal]


def selftest_code(seed):
    import numpy as np

    rng = np.random.default_rng(seed)
    return [int(v) for v in rng.choice([-1, 0, 1], size=CODE_LENGTH, p=[0.45, 0.1, 0.45])]


def single_symbol_cir(samples, config, delay, phase):
    code = code_setup(config)
    result = process_symbol(samples, code, delay, phase)
    cir = [(0, 0)] * SYMBOL_SAMPLES
    accumulate(cir, result, result.exponent, True)
    return code, result, cir


def magnitude(z):
    return math.hypot(z[0], z[1])


def selftest():
    import numpy as np

    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    # numbers
    check(QUARTER_WAVE[0] == 32767 and QUARTER_WAVE[256] == 0, "quarter-wave table end points")
    worst = max(abs(cosq(a) - 32767 * math.cos(2 * math.pi * a / 1024))
                + abs(sinq(a) - 32767 * math.sin(2 * math.pi * a / 1024)) for a in range(1024))
    check(worst <= 1.0, f"cosq and sinq within one LSB of 32767 cos and sin (worst {worst:.3f})")
    check((rnd(3, 1), rnd(-3, 1), rnd(-2, 1), rnd(5, 2)) == (2, -1, -1, 1), "round half up")
    check([clog2(b) for b in (0, 1, 2, 3, 4, 5, 65536)] == [0, 0, 1, 2, 2, 3, 16], "clog2")
    check(pass_shifts(65536, 4) == (5, [2, 1, 1, 1]) and pass_shifts(4096, 4) == (1, [1, 0, 0, 0])
          and pass_shifts(34000, 4) == (5, [2, 1, 1, 1]) and pass_shifts(30000, 4) == (4, [1, 1, 1, 1]),
          "pass shifts")
    check(split_delay(8192) == (1, -8192) and split_delay(8191) == (0, 8191)
          and split_delay((507 << 14) + 9000) == (0, 9000 - 16384), "delay split")

    # butterflies at the edges
    w0 = forward_twiddle(0)
    out0, out1, count = butterfly((20000, 0), (-20000, 0), w0, DIF, 1)
    check(out0 == (0, 0) and out1 == (20000, 0) and count == 0, "DIF 20000 and -20000, shift 1: no saturation")
    out0, out1, count = butterfly((20000, 0), (-20000, 0), w0, DIF, 0)
    check(out1 == (32767, 0) and count == 1, "DIF 20000 and -20000, shift 0: one saturation")
    out0, out1, count = butterfly((32767, -32768), (32767, -32768), inverse_twiddle(0), DIT, 0)
    check(out0 == (32767, -32768) and count == 1, "DIT full scale, shift 0: out0 clamps, one count")
    out0, out1, count = butterfly(None, (32767, 32767), (32767, 32767), MUL, 0)
    check(out0 == (0, 32767) and out1 is None and count == 1, "MUL counts out0 only")
    check(conj_saturating((5, -32768)) == ((5, 32767), True), "store pass negation of -32768 clamps")

    # correlation against numpy
    config = Config(amplitude=0x2000, code=selftest_code(11))
    paths = [(100.0, 1.0), (104.3, 0.5j), (131.7, -0.3)]
    samples = selftest_channel(config, paths, seed=5)
    kept = range(FIRST_KEPT, LAST_KEPT + 1)
    for delay_samples, phase in ((0.0, 0), (7.25, 0x2345), (250.75, 0xF000), (3.625, 0x8000), (-0.25, 0x4000)):
        delay = int(round(delay_samples * (1 << FRACTION_BITS))) % DELAY_MODULUS
        code, result, cir = single_symbol_cir(samples, config, delay, phase)
        label = f"delay {delay_samples}"
        check(result.saturations == 0 and code.saturations == 0, f"{label}: no saturation")
        expected = float_correlation(samples, config, delay, phase, result.exponent)
        error = np.array([complex(*result.outputs[o]) - expected[o] for o in kept])
        peak = max(abs(expected[o]) for o in kept)
        worst = np.max(np.abs(error))
        spread = np.sqrt(np.mean(np.abs(error) ** 2))
        check(worst <= 0.01 * peak + 4 and spread <= 0.001 * peak + 2,
              f"{label}: outputs 4 to 511 match numpy (error {worst:.1f} LSB worst, {spread:.1f} rms, "
              f"peak {peak:.0f}, E {result.exponent})")
        peak_lag = max(range(SYMBOL_SAMPLES), key=lambda lag: magnitude(cir[lag]))
        want = round(100.0 - delay_samples) % SYMBOL_SAMPLES
        check(peak_lag == want, f"{label}: peak at lag {peak_lag}, expected {want}")

    # DR-1: a path at lag 37.5 with d_0 = 0.5
    samples = selftest_channel(config, [(37.5, 1.0)], seed=7)
    delay = 1 << (FRACTION_BITS - 1)
    _, result, cir = single_symbol_cir(samples, config, delay, 0)
    levels = [magnitude(cir[lag]) for lag in range(SYMBOL_SAMPLES)]
    peak_lag = max(range(SYMBOL_SAMPLES), key=lambda lag: levels[lag])
    neighbour = max(levels[peak_lag - 1], levels[peak_lag + 1])
    check(peak_lag == 37 and neighbour < 0.2 * levels[37],
          f"DR-1: one peak at lag {peak_lag} (neighbours {neighbour / levels[peak_lag]:.3f} of it)")
    _, _, unshifted = single_symbol_cir(samples, config, 0, 0)
    ratio = magnitude(unshifted[38]) / magnitude(unshifted[37])
    check(abs(ratio - 1) < 0.05, f"DR-1: without the ramp lags 37 and 38 are equal (ratio {ratio:.3f})")

    # DR-3: one path at lag 0 is one lag, taken from output 508
    samples = selftest_channel(config, [(0.0, 1.0)], seed=8)
    _, _, cir = single_symbol_cir(samples, config, 0, 0)
    levels = [magnitude(z) for z in cir]
    peak_lag = max(range(SYMBOL_SAMPLES), key=lambda lag: levels[lag])
    neighbour = max(levels[lag % SYMBOL_SAMPLES] for lag in (-3, -2, -1, 1, 2, 3))
    check(peak_lag == 0 and neighbour < 0.1 * levels[0],
          f"DR-3: one peak at lag {peak_lag} (lags 505 to 3 reach {neighbour / levels[peak_lag]:.3f} of it)")

    # accumulation of drifting symbols stays sharp
    step = int(round(0.33 * (1 << FRACTION_BITS)))
    config = Config(block_count=4, amplitude=0x2000, code=selftest_code(11),
                    delay_start=2 << FRACTION_BITS, delay_step=step,
                    phase_start=0x1000, phase_step=4172)
    symbols = []
    for index in range(4):
        offset = index * step / (1 << FRACTION_BITS)
        rotation = np.exp(-2j * np.pi * index * config.phase_step / 65536)
        symbols.append(selftest_channel(config, [(60.0 + offset, rotation), (75.0 + offset, 0.4 * rotation)],
                                        seed=20 + index))
    first = process_symbol(symbols[0], code_setup(config), config.start_delay(), config.phase_start)
    config.ref_exp = first.exponent + 2
    engine = Engine(config)
    for index, samples in enumerate(symbols):
        engine.run(symbol_beats(samples, first=index == 0))
        if index == 0:
            single = engine.cir[58]
    cir = engine.cirs[0]
    peak_lag = max(range(SYMBOL_SAMPLES), key=lambda lag: magnitude(cir[lag]))
    gain = magnitude(cir[peak_lag]) / magnitude(single)
    check(peak_lag == 58 and gain > 3.8, f"drift: accumulated peak at lag {peak_lag}, gain {gain:.2f} over 4 symbols")

    # framing: early, missing and shared first and last flags
    config = Config(block_count=3, amplitude=0x2000, code=selftest_code(11))
    beats = [Beat([(1, 1)] * 4) for _ in range(2)]
    beats += symbol_beats(symbols[0], first=True)
    missing = symbol_beats(symbols[2])
    missing[-1].last = False
    tail = [Beat([(0, 0)] * 4) for _ in range(3)]
    tail[-1].last = True
    early = symbol_beats(symbols[1])[:40]
    early[-1].last = True
    beats += missing + tail + early
    alone = Beat([(0, 0)] * 4, first=True, last=True)
    beats += [alone] + symbol_beats(symbols[3]) + symbol_beats(symbols[0], first=True)
    last_missing = symbol_beats(symbols[2])
    last_missing[-1].last = False
    beats += symbol_beats(symbols[1]) + last_missing + [Beat([(0, 0)] * 4) for _ in range(2)]
    engine = Engine(config).run(beats)
    counters = engine.counters
    check((counters.cirs, counters.drops, counters.strays, counters.cuts) == (2, 4, 4, 1),
          f"framing: {counters.cirs} CIR, {counters.drops} drops, {counters.strays} strays, {counters.cuts} cut")

    print("self-test " + ("failed" if failures else "passed"))
    return not failures


def main():
    import argparse

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="check the model against numpy")
    parser.add_argument("--check", nargs="*", metavar="PREFIX",
                        help="rerun cases such as tests/cases/short (or its .cfg.hex) and compare with their files")
    arguments = parser.parse_args()
    if not arguments.selftest and arguments.check is None:
        parser.error("nothing to do")
    passed = True
    if arguments.selftest:
        passed = selftest() and passed
    if arguments.check is not None:
        if not arguments.check:
            parser.error("--check needs at least one case")
        for prefix in arguments.check:
            if prefix.endswith(".cfg.hex"):
                prefix = prefix[:-len(".cfg.hex")]
            passed = check_case(prefix) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

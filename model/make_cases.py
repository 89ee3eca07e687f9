"""Generate the bench vectors in tests/cases from the reference model."""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import katabatic_model as km  # noqa: E402

FRACTION = 1 << km.FRACTION_BITS
CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
IRQ_ALL = 0x3F


# Codes and channels

def ternary_code(seed, trials=300):
    """Random ternary code of 127 elements with the lowest periodic sidelobe of the trials."""
    rng = np.random.default_rng(seed)
    best, best_sidelobe = None, None
    for _ in range(trials):
        code = rng.choice([-1, 0, 1], size=km.CODE_LENGTH, p=[0.44, 0.12, 0.44])
        spectrum = np.fft.fft(code)
        correlation = np.fft.ifft(np.abs(spectrum) ** 2).real
        sidelobe = np.max(np.abs(correlation[1:])) / correlation[0]
        if best_sidelobe is None or sidelobe < best_sidelobe:
            best, best_sidelobe = code, sidelobe
    return [int(v) for v in best]


def delayed_chips(code, lag):
    """Expanded code delayed by a real number of samples, band-limited and periodic."""
    chips = np.zeros(km.SYMBOL_SAMPLES, dtype=complex)
    chips[0::4] = code
    signed_bin = np.fft.fftfreq(km.SYMBOL_SAMPLES) * km.SYMBOL_SAMPLES
    return np.fft.ifft(np.fft.fft(chips) * np.exp(-2j * np.pi * signed_bin * lag / km.SYMBOL_SAMPLES))


def quantize(signal):
    real = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    imag = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return [(int(i), int(q)) for i, q in zip(real, imag)]


def received(code, paths, delay, phase, rng, level=6000.0, noise=40.0):
    """One folded symbol: paths at aligned lags, moved by delay samples and rotated by -phase turns."""
    signal = np.zeros(km.SYMBOL_SAMPLES, dtype=complex)
    for lag, gain in paths:
        signal += gain * delayed_chips(code, lag + delay)
    signal *= level * np.exp(-2j * np.pi * phase)
    signal += noise * (rng.standard_normal(km.SYMBOL_SAMPLES) + 1j * rng.standard_normal(km.SYMBOL_SAMPLES))
    return quantize(signal)


def packet_beats(config, code, paths, rng, symbols=None, fading=None, **channel):
    """One packet's beats; fading scales each symbol's paths and leaves its noise."""
    beats = []
    for index in range(symbols or config.symbols_per_packet()):
        delay = km.symbol_delay(config, index) / FRACTION
        phase = km.symbol_phase(config, index) / 65536
        faded = paths if fading is None else [(lag, fading[index] * gain) for lag, gain in paths]
        beats += km.symbol_beats(received(code, faded, delay, phase, rng, **channel), first=index == 0)
    return beats


def delay_field(samples):
    return int(round(samples * FRACTION))


def phase_field(radians):
    return int(round(radians / (2 * math.pi) * 65536)) & 0xFFFF


# Cases

def case_workload():
    code = ternary_code(101)
    config = km.Config(block_count=4, ref_exp=14, amplitude=0x2000, irq_enable=IRQ_ALL, code=code,
                       delay_start=delay_field(12.0), delay_step=delay_field(0.33),
                       phase_start=0x0C00, phase_step=phase_field(0.4))
    paths = [(30.0, 1.0), (33.4, 0.6 * np.exp(1.1j)), (41.7, 0.35 * np.exp(-2.0j)), (95.2, 0.2 * np.exp(0.5j))]
    rng = np.random.default_rng(1001)
    beats = packet_beats(config, code, paths, rng) + packet_beats(config, code, paths, rng)
    return config, beats


def case_ramp(delay, raw_lags, ref_exp, seed):
    code = ternary_code(102)
    config = km.Config(block_count=1, ref_exp=ref_exp, amplitude=0x2000, irq_enable=IRQ_ALL, code=code,
                       delay_start=delay_field(delay))
    rng = np.random.default_rng(seed)
    beats = []
    for lag in raw_lags:
        beats += packet_beats(config, code, [(lag - delay, 1.0)], rng)
    return config, beats


def case_drift():
    # The packet starts at a whole delay of 287: later symbols at 257 to 318
    # leave nine lags waiting in the accumulator's lag buffer, and those at any
    # other delay eight at most.
    # Symbols 1, 3, 5 and 7 fade by 8 to 32 times, which takes their E one to
    # three below REF_EXP, so the alignment turns between left and right shifts.
    code = ternary_code(103)
    config = km.Config(block_count=8, ref_exp=12, amplitude=0x2000, irq_enable=IRQ_ALL, code=code,
                       delay_start=delay_field(287.0), delay_step=delay_field(0.33),
                       phase_start=0x2000, phase_step=phase_field(0.41))
    paths = [(50.0, 1.0), (52.6, 0.5 * np.exp(2.3j)), (70.3, 0.3 * np.exp(-0.7j))]
    fading = [1.0, 0.125, 1.0, 0.0625, 0.5, 0.03125, 1.0, 0.125]
    rng = np.random.default_rng(1003)
    return config, packet_beats(config, code, paths, rng, fading=fading)


def matched_group_samples(rng):
    """Samples of +-2047 whose 16 inputs of forward pass 1, group 0, add up in one output."""
    gains = np.zeros((16, 16), dtype=complex)
    for t in range(16):
        values = np.zeros(km.POINTS, dtype=complex)
        values[64 * t] = 1
        for stage in range(4):
            half = 512 >> stage
            for low in range(km.POINTS):
                if low & half:
                    continue
                angle = 2 * np.pi * ((low & (half - 1)) << stage) / km.POINTS
                a, b = values[low], values[low + half]
                values[low], values[low + half] = a + b, (a - b) * np.exp(-1j * angle)
        gains[t] = values[0::64]
    output = int(np.argmax(np.sum(np.abs(gains.real) + np.abs(gains.imag), axis=0)))
    samples = [(int(rng.choice([-2047, 2047])), int(rng.choice([-2047, 2047]))) for _ in range(km.SYMBOL_SAMPLES)]
    for t in range(16):
        gain = gains[t, output]
        samples[(64 * t) % km.SYMBOL_SAMPLES] = (2047 if gain.real >= 0 else -2047, -2047 if gain.imag >= 0 else 2047)
    return samples


def case_scaling():
    code = ternary_code(104)
    config = km.Config(block_count=1, ref_exp=6, amplitude=32767, irq_enable=IRQ_ALL, code=code)
    rng = np.random.default_rng(1004)
    small = lambda: [(int(i), int(q)) for i, q in rng.integers(-64, 65, size=(km.SYMBOL_SAMPLES, 2))]
    symbols = []

    # a = 20000 and b = -20000 at the first stage
    samples = small()
    samples[0], samples[4] = (20000, 0), (-20000, 0)
    symbols.append(samples)

    # matched inputs for a 4-stage pass
    symbols.append(matched_group_samples(rng))

    # sample vector equal to the expanded code, and a full-scale constant
    samples = [(0, 0)] * km.SYMBOL_SAMPLES
    for index, element in enumerate(code):
        samples[4 * index] = (element * 32767, element * 32767)
    symbols.append(samples)
    symbols.append([(-32768, -32768)] * km.SYMBOL_SAMPLES)

    # A constant 16384 has L1 exactly 2^14, so pass 1 shifts only three
    # stages and its sums reach +2^15, which clamps by one LSB.
    symbols.append([(16384, 0)] * km.SYMBOL_SAMPLES)

    # random full scale
    for _ in range(2):
        symbols.append([(int(i), int(q)) for i, q in rng.integers(-32768, 32768, size=(km.SYMBOL_SAMPLES, 2))])

    # 100 beats up to (15000, 15000), then one beat at (17000, 17000)
    samples = [(int(i), int(q)) for i, q in rng.integers(-15000, 15001, size=(km.SYMBOL_SAMPLES, 2))]
    for index in range(0, 400, 37):
        samples[index] = (15000, 15000)
    for index in range(400, 404):
        samples[index] = (17000, 17000)
    for index in range(404, km.SYMBOL_SAMPLES):
        samples[index] = (samples[index][0] // 16, samples[index][1] // 16)
    symbols.append(samples)

    beats = [beat for samples in symbols for beat in km.symbol_beats(samples, first=True)]
    return config, beats


def case_wrap():
    code = ternary_code(105)
    config = km.Config(block_count=1, ref_exp=12, amplitude=0x2000, irq_enable=IRQ_ALL, code=code,
                       delay_start=delay_field(20.0), phase_start=0x3000)
    rng = np.random.default_rng(1005)
    return config, packet_beats(config, code, [(5.0, 0.4 * np.exp(0.8j)), (300.0, 1.0)], rng)


def case_framing():
    code = ternary_code(106)
    config = km.Config(block_count=4, ref_exp=14, amplitude=0x2000, irq_enable=IRQ_ALL, code=code,
                       delay_start=delay_field(1.0), delay_step=delay_field(0.25),
                       phase_start=0x0400, phase_step=phase_field(0.3))
    paths = [(20.0, 1.0), (26.5, 0.45 * np.exp(-1.2j))]
    rng = np.random.default_rng(1006)
    stray = [km.Beat([(int(i), int(q)) for i, q in rng.integers(-500, 501, size=(4, 2))]) for _ in range(5)]
    stray[2].last = True

    # packet with an early and a missing smp_last
    first = packet_beats(config, code, paths, rng)
    symbol = [first[127 * index:127 * (index + 1)] for index in range(4)]
    symbol[1] = symbol[1][:61]
    symbol[1][-1].last = True
    symbol[2][-1].last = False
    extra = [km.Beat([(int(i), int(q)) for i, q in rng.integers(-500, 501, size=(4, 2))]) for _ in range(9)]
    extra[-1].last = True
    symbol[2] = symbol[2] + extra

    # packet cut by smp_first after two symbols
    cut = packet_beats(config, code, paths, rng, symbols=2)

    # packet with a lone first-and-last beat and a short last symbol
    last = packet_beats(config, code, paths, rng)
    lone = km.Beat(list(last[0].samples), first=True, last=True)
    tail = last[127 * 3:127 * 3 + 126]
    tail[-1].last = True
    last = [lone] + last[127:127 * 3] + tail

    beats = stray + [beat for part in symbol for beat in part] + cut + last
    return config, beats


def short_config(code):
    return km.Config(block_count=2, ref_exp=13, amplitude=0x2000, irq_enable=IRQ_ALL, code=code,
                     delay_start=delay_field(1.25), delay_step=delay_field(0.125),
                     phase_start=0x4000, phase_step=0x0800)


def case_short():
    code = ternary_code(107)
    config = short_config(code)
    rng = np.random.default_rng(1007)
    return config, packet_beats(config, code, [(44.0, 1.0), (47.3, 0.5 * np.exp(1.9j))], rng)


def case_code2():
    # whole delay past 380, start values apart from short's, and E two below REF_EXP
    code = ternary_code(108)
    config = km.Config(block_count=2, ref_exp=15, amplitude=0x1555, irq_enable=IRQ_ALL, code=code,
                       delay_start=delay_field(450.3), delay_step=delay_field(-0.2),
                       phase_start=0xA400, phase_step=0x1300)
    paths = [(60.0, 1.0), (330.4, 0.6 * np.exp(-0.9j))]
    rng = np.random.default_rng(1008)
    return config, packet_beats(config, code, paths, rng)


def case_dropped():
    config = km.Config(block_count=255, ref_exp=14, amplitude=0x2000, irq_enable=IRQ_ALL, code=ternary_code(109))
    rng = np.random.default_rng(1009)
    noise = lambda: [(int(i), int(q)) for i, q in rng.integers(-3000, 3001, size=(4, 2))]
    beats = []

    # two packets of 255 dropped symbols, the first two beats long and the others one beat
    for _ in range(2):
        beats += [km.Beat(noise(), first=True), km.Beat(noise(), last=True)]
        beats += [km.Beat(noise(), last=True) for _ in range(config.block_count - 1)]
    return config, beats


def case_lone():
    # a packet that starts from idle with a beat carrying both smp_first and smp_last
    config = km.Config(block_count=2, ref_exp=14, amplitude=0x2000, irq_enable=IRQ_ALL, code=ternary_code(109))
    rng = np.random.default_rng(1011)
    noise = lambda: [(int(i), int(q)) for i, q in rng.integers(-3000, 3001, size=(4, 2))]
    return config, [km.Beat(noise(), first=True, last=True), km.Beat(noise(), last=True)]


def case_rounding():
    # REF_EXP 20 above E, so every aligned output rounds to zero
    code = ternary_code(110)
    config = km.Config(block_count=1, ref_exp=34, amplitude=0x2000, irq_enable=IRQ_ALL, code=code,
                       delay_start=delay_field(131.6), phase_start=0x6A00)
    rng = np.random.default_rng(1010)
    return config, packet_beats(config, code, [(25.0, 1.0), (410.2, 0.7 * np.exp(2.2j))], rng)


CASES = {
    "workload": case_workload,
    "ramp": lambda: case_ramp(0.5, [37.5, 0.5], 13, 1002),
    "ramp2": lambda: case_ramp(0.25, [80.25, 0.25], 16, 1012),
    "drift": case_drift,
    "scaling": case_scaling,
    "wrap": case_wrap,
    "framing": case_framing,
    "short": case_short,
    "code2": case_code2,
    "dropped": case_dropped,
    "lone": case_lone,
    "rounding": case_rounding,
}

# code2 writes its zero elements as 10 to cover the second encoding of zero
ZERO_BITS = {"code2": 0b10}


# Reporting

def peak_lag(cir):
    return max(range(km.SYMBOL_SAMPLES), key=lambda lag: abs(cir[lag][0]) + abs(cir[lag][1]))


def bench_cycles(engine, beats):
    """Rough clk cycles of a case at the bench: setup, symbols, dropped beats and streams."""
    computed = sum(1 for record in engine.symbols if not record.dropped)
    return 3100 + 6600 * computed + 2 * (len(beats) - 127 * computed) + 508 * engine.counters.cirs


def summary(name, engine, beats):
    counters = engine.counters
    peaks = ",".join(str(peak_lag(cir)) for cir in engine.cirs) or "-"
    exponents = sorted({record.result.exponent for record in engine.symbols if record.result})
    return (f"{name:9s} peak lag {peaks:15s} E {'/'.join(map(str, exponents)):8s} "
            f"LAST_EXPONENT {counters.last_exponent:2d}  SAT_COUNT_FFT {counters.sat_fft:5d}  "
            f"SAT_COUNT_CIR {counters.sat_cir:5d}  drops {counters.drops}  cuts {counters.cuts}  "
            f"strays {counters.strays}  CIRs {counters.cirs}  about {bench_cycles(engine, beats)} cycles")


def wrap_figure():
    """Lags around the wrap of the wrap case, beside a ramp that shifts the whole delay modulo 1,024."""
    config, beats = case_wrap()
    right = km.Engine(config).run(beats).cirs[0]
    modulo = km.Engine(config, whole_delay_on_ramp=True).run(beats).cirs[0]
    whole = km.symbol_delay(config, 0) >> km.FRACTION_BITS
    scale = max(abs(complex(*z)) for z in right)
    lines = ["lag  raw   |CIR|   modulo 1,024   difference"]
    for lag in list(range(km.SYMBOL_SAMPLES - whole, km.SYMBOL_SAMPLES)) + list(range(0, whole)):
        value, other = complex(*right[lag]), complex(*modulo[lag])
        bar = "#" * int(round(40 * abs(value - other) / scale))
        lines.append(f"{lag:3d}  {(lag + whole) % km.SYMBOL_SAMPLES:3d}  {abs(value):7.0f}  {abs(other):9.0f}"
                     f"  {abs(value - other):9.0f}  {bar}")
    differing = [lag for lag in range(km.SYMBOL_SAMPLES) if right[lag] != modulo[lag]]
    lines.append(f"peak |CIR| {scale:.0f}; lags that differ by more than 1% of it: "
                 + ", ".join(str(lag) for lag in differing
                             if abs(complex(*right[lag]) - complex(*modulo[lag])) > 0.01 * scale))
    return "\n".join(lines)


README = """Bench cases
===========

The files in this folder are generated by ``model/make_cases.py`` from the
reference model and must not be edited by hand. Run
``python3 model/make_cases.py`` to write them again, and
``python3 model/katabatic_model.py --check tests/cases/NAME`` to compare a case
with the model.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Contents
   * - ``NAME.cfg.hex``
     - 64 lines of two hex digits, the register image of addresses 0x00 to
       0x3F (cfg fields and ``IRQ_ENABLE``, other addresses 00)
   * - ``NAME.smp.hex``
     - one beat a line, 33 hex digits: bit 129 ``smp_first``, bit 128
       ``smp_last``, bits 127:0 ``smp_data``
   * - ``NAME.cir.hex``
     - 508 lines for each streamed CIR in order, 16 hex digits: I and Q, each
       sign-extended to 32 bits
   * - ``NAME.sum.hex``
     - 8 lines of 8 hex digits: beats, streamed CIRs, ``SAT_COUNT_FFT``,
       ``SAT_COUNT_CIR``, ``DROP_COUNT``, ``LAST_EXPONENT``, packets cut and
       stray beats, counted from a clean start over the whole case
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", default=CASE_DIR, help="output folder")
    parser.add_argument("--wrap-figure", action="store_true",
                        help="print the wrap case beside a modulo-1,024 shift of the whole delay")
    arguments = parser.parse_args()
    if arguments.wrap_figure:
        print(wrap_figure())
        return 0
    names = arguments.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case " + ", ".join(unknown))
    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    for name in names:
        config, beats = CASES[name]()
        engine = km.write_case(os.path.join(arguments.out, name), config, beats, ZERO_BITS.get(name, 0b00))
        total += bench_cycles(engine, beats)
        print(summary(name, engine, beats))
    with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
        handle.write(README)
    print(f"about {total} clk cycles over these cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Vector generator for the ancd testbench

import copy
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.ancd_model import Ancd, beat, R18, band_transform, coherence, morph  # noqa: E402

CASES = ROOT / "tests" / "cases"
DUT_TAG = 2
PERIOD = 768

# Busy time of a sample whose filter pass starts without waiting for K
BUSY_CYCLES = 544

# Spacing of samples that arrive before K of their band is formed
EARLY_SPACING = 629

# The first beat consumed after a reset is the one sampled at this west port edge, counted
# from the first edge at which rst_n is seen high (two synchronizer stages, the 256-cycle
# sweep and the cycle that ends it)
FIRST_CONSUMED = 259

# Stimulus entry control bits
WAIT_READS = 0x01
NOT_CONSUMED = 0x02
COMMAND = 0x80

# Bench commands, code in bits [3:0] and argument from bit 8
CMD_SLOTS = 1
CMD_MODE = 2
CMD_RESET = 3
CMD_RANDOM_DELAY = 4
CMD_FILLER = 5

# Shift cycles with ones on scan_in, more than the 1,046 registers of each chain, so that
# every register on a chain reads 1 when scan_en falls
SHIFT_CYCLES = 1200

# Expectation flags
EXACT = 0
OPTIONAL = 1
DROP_COUNT = 2
CAPTURE = 8

# Beat types and result kinds
SAMPLE, BAND_RE, BAND_IM, WRITE, READ = range(5)
K_STATUS, K_MARGIN, K_FIT, K_WIND, K_COEF, K_READ, K_RESIDUAL, K_COHERENCE = range(8)

# Configuration space
CONTROL = 0x800
MU = 0x801
DELTA = 0x802
CLIP = 0x803
GUARD_SHIFT = 0x804
GUARD_RATIO = 0x805
GUARD_COUNT = 0x806
SETTLE = 0x807
BETA = 0x808
WIND_BANDS = 0x809
WIND_COH_THR = 0x80A
WIND_PWR_THR = 0x80B
FIT_BANDS = 0x80C
FIT_REF = 0x80D
MARGIN_THR = 0x80E
FIT_THR = 0x80F
RATE = 0x810
SAFE_TARGET = 0x811
COMMAND_REG = 0x820
SAMPLE_OVERRUNS = 0x840
BAND_DROPS = 0x841
BAND_MISMATCHES = 0x842
READ_DROPS = 0x843
RESULT_DROPS = 0x844
RESERVED_BEATS = 0x845
BUSY_MAX = 0x846
STATUS = 0x847
POWER_LO = 0x848
POWER_HI = 0x849
GUARD_STATE = 0x84A
SPEC_LO = 0x100
SPEC_HI = 0x200
TAP = 0x400

# Register widths and reset values from the interface
REGISTERS = {
    CONTROL: (4, 0x9), MU: (17, 0), DELTA: (32, 0x10000), CLIP: (17, 0x1FFFF),
    GUARD_SHIFT: (4, 6), GUARD_RATIO: (2, 1), GUARD_COUNT: (16, 0), SETTLE: (16, 1024),
    BETA: (4, 4), WIND_BANDS: (3, 3), WIND_COH_THR: (16, 0x8000), WIND_PWR_THR: (32, 0),
    FIT_BANDS: (3, 3), FIT_REF: (16, 0), MARGIN_THR: (16, 1536), FIT_THR: (16, 0x8000),
    RATE: (17, 64), SAFE_TARGET: (17, 0),
}
READ_ONLY = [SAMPLE_OVERRUNS, BAND_DROPS, BAND_MISMATCHES, READ_DROPS, RESULT_DROPS,
             RESERVED_BEATS, STATUS, POWER_LO, POWER_HI, GUARD_STATE]

RELEASE, COMMIT, SEND, CLEAR = 1, 2, 4, 8

# Figures that the workload captures
FIGURE_BUSY = 0
FIGURE_OVERRUNS = 1


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Case:
    """Stimulus of one run and the model's results for it"""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Ancd(inst_tag=DUT_TAG)
        self.entries = []
        self.expected = []
        self.cursor = 0
        self.flag = EXACT
        self.optional_kinds = set()
        self.samples = 0
        self.pending = []

    # Add a beat at cycle `at` or at the next free cycle
    def put(self, word, at=None, ctrl=0, consumed=True):
        cycle = self.cursor if at is None else max(at, self.cursor)
        idle = cycle - self.cursor
        assert idle < 1 << 16
        self.cursor = cycle + 1
        if not consumed:
            ctrl |= NOT_CONSUMED
        self.entries.append((ctrl, idle, word))
        if consumed:
            count = len(self.model.results)
            self.model.step(word)
            for kind, payload in self.model.results[count:]:
                flag = OPTIONAL if kind in self.optional_kinds else EXACT
                self.expected.append([flag, kind, payload & 0xFFFFFFFF])
        return cycle

    # Collect beats out of order, then add them sorted by cycle
    def later(self, at, method, *args, **kwargs):
        self.pending.append((at, len(self.pending), method, args, kwargs))

    def flush(self):
        for at, _, method, args, kwargs in sorted(self.pending, key=lambda p: p[:2]):
            method(*args, at=at, **kwargs)
        self.pending = []

    def command(self, code, argument=0, at=None):
        cycle = self.cursor if at is None else max(at, self.cursor)
        self.entries.append((COMMAND, cycle - self.cursor, code | (argument << 8)))
        self.cursor = cycle
        return cycle

    # Beats for the instance under test
    def sample(self, u, f, e, at=None, tag=DUT_TAG, consumed=True):
        if tag == DUT_TAG and consumed:
            self.samples += 1
        return self.put(beat(SAMPLE, u, f, e, tag=tag), at, consumed=consumed)

    def band(self, k, fre, fim, ere, eim, at=None, tag=DUT_TAG, gap=0, consumed=True):
        cycle = self.put(beat(BAND_RE, fre, ere, k, tag=tag), at, consumed=consumed)
        self.put(beat(BAND_IM, fim, eim, k, tag=tag), cycle + 1 + gap, consumed=consumed)
        return cycle

    def write(self, address, data, at=None, tag=DUT_TAG, consumed=True):
        data &= (1 << 48) - 1
        s1 = signed(data, 24)
        s2 = signed(data >> 24, 24)
        return self.put(beat(WRITE, address, s1, s2, tag=tag), at, consumed=consumed)

    def read(self, address, at=None, tag=DUT_TAG, wait=True, consumed=True, expect=None,
             flag=None):
        count = len(self.expected)
        cycle = self.put(beat(READ, address, tag=tag), at, ctrl=WAIT_READS if wait else 0,
                         consumed=consumed)
        if consumed and tag == DUT_TAG:
            entry = [e for e in self.expected[count:] if e[1] == K_READ][0]
            if expect is not None:
                entry[2] = expect & 0xFFFFFFFF
            if flag is not None:
                entry[0] = flag
        return cycle

    def expect_read(self, address):
        return self.model.read(address)

    # Output files
    def save(self):
        CASES.mkdir(parents=True, exist_ok=True)
        header = f"// generated by tests/gen_cases.py, run {self.name}\n"
        with open(CASES / f"{self.name}.stim", "w") as out:
            out.write(header)
            out.write(f"{len(self.entries):026x}\n")
            for ctrl, idle, word in self.entries:
                out.write(f"{(ctrl << 94) | (idle << 78) | word:026x}\n")
        with open(CASES / f"{self.name}.exp", "w") as out:
            out.write(header)
            out.write(f"{len(self.expected):010x}\n")
            for flag, kind, payload in self.expected:
                out.write(f"{(flag << 36) | (kind << 32) | payload:010x}\n")
        kinds = [0] * 8
        for _, kind, _ in self.expected:
            kinds[kind] += 1
        print(f"{self.name}: {len(self.entries)} beats, {self.samples} samples, "
              f"{self.cursor} cycles, results by kind {kinds}")


# Synthetic acoustic paths

class Paths:
    def __init__(self, rng, speaker, feedforward, u_level=1 << 20, f_level=1 << 19,
                 noise=1 << 10):
        self.rng = rng
        self.speaker = speaker
        self.feedforward = feedforward
        self.u_level = u_level
        self.f_level = f_level
        self.noise = noise
        self.u = [0] * 16
        self.f = [0] * 16
        self.filtered = 0.0

    def next(self):
        self.filtered = 0.7 * self.filtered + self.rng.uniform(-1, 1)
        u = int(self.filtered * self.u_level * 0.5)
        f = int(self.rng.uniform(-1, 1) * self.f_level)
        self.u = [u] + self.u[:-1]
        self.f = [f] + self.f[:-1]
        e = sum(g * x for g, x in zip(self.speaker, self.u))
        e += sum(g * x for g, x in zip(self.feedforward, self.f))
        e += self.rng.uniform(-1, 1) * self.noise
        return sat(u, 24), sat(f, 24), sat(int(e), 24)


SPEAKER_PATH = [0.0, 0.45, 0.3, -0.12, 0.06, -0.03, 0.015]
FEEDFORWARD_PATH = [0.2, -0.1, 0.05, 0.02]


def spectrum(rng, band, coherent=True, level=1 << 20):
    amplitude = level * (1.5 - band / 64)
    angle = rng.uniform(0, 2 * math.pi)
    fre = int(amplitude * math.cos(angle))
    fim = int(amplitude * math.sin(angle))
    if coherent:
        gain = 0.6 - band / 200
        shift = band * 0.3
        ere = gain * (fre * math.cos(shift) - fim * math.sin(shift))
        eim = gain * (fre * math.sin(shift) + fim * math.cos(shift))
        ere += rng.uniform(-1, 1) * level / 64
        eim += rng.uniform(-1, 1) * level / 64
    else:
        ere = rng.uniform(-1, 1) * level
        eim = rng.uniform(-1, 1) * level
    return fre, fim, sat(int(ere), 24), sat(int(eim), 24)


def random_coefficients(rng, level=1 << 21):
    return [rng.randint(-level, level) for _ in range(64)]


def resonant_coefficients(band, amplitude, phase):
    omega = math.pi * (2 * band + 1) / 128
    return [sat(int(amplitude * math.cos(omega * j + phase)), 24) for j in range(64)]


def band_value(values, band):
    """Rounded transform of 24-bit values at one band, as the evaluator forms S and K"""
    real, imag = band_transform([R18(v) for v in values], band)
    return complex(sat((real + (1 << 19)) >> 20, 18), sat((imag + (1 << 19)) >> 20, 18))


def aimed(target, band, fixed=None):
    """Resonant coefficients with the fixed ones in place, for K near target at the band"""
    fixed = fixed or {}
    omega = math.pi * (2 * band + 1) / 128
    cosine = [int(1e6 * math.cos(omega * j)) for j in range(64)]
    sine = [int(1e6 * math.sin(omega * j)) for j in range(64)]
    k_cos = band_value(cosine, band)
    k_sin = band_value(sine, band)
    k_fixed = band_value([fixed.get(j, 0) for j in range(64)], band)
    want = target - k_fixed
    det = k_cos.real * k_sin.imag - k_cos.imag * k_sin.real
    a = (want.real * k_sin.imag - want.imag * k_sin.real) / det
    b = (k_cos.real * want.imag - k_cos.imag * want.real) / det
    values = [int(1e6 * (a * math.cos(omega * j) + b * math.sin(omega * j))) for j in range(64)]
    for j, value in fixed.items():
        values[j] = value
    return values


def write_coefficients(case, set_a, set_b, at=None):
    cycle = None
    for j in range(64):
        data = (set_a[j] & 0xFFFFFF) | ((set_b[j] & 0xFFFFFF) << 24)
        cycle = case.write(j, data, at if j == 0 else None)
    return cycle


def last_set(case, count):
    """Coefficients and status of the latest complete set among the expectations"""
    coefficients = [e[2] for e in case.expected if e[1] == K_COEF]
    statuses = [e[2] for e in case.expected if e[1] == K_STATUS]
    assert len(statuses) == count, (len(statuses), count)
    values = [signed(word, 24) for word in coefficients[-64:]]
    indices = [(word >> 24) & 63 for word in coefficients[-64:]]
    assert indices == list(range(64))
    return values, statuses[-1]


# Run 1: sustained workload of four tags

def workload():
    case = Case("workload", 1)
    rng = case.rng
    paths = [Paths(random.Random(10 + tag), SPEAKER_PATH, FEEDFORWARD_PATH) for tag in range(4)]

    # set up the instance under test
    case.write(CONTROL, 0xF, at=8)
    case.write(MU, 8192)
    case.write(DELTA, 0x100)
    case.write(WIND_PWR_THR, 0xFFFFFFFF)
    case.write(SAFE_TARGET, 65536)
    case.write(RATE, 2048)
    write_coefficients(case, random_coefficients(rng), random_coefficients(rng))
    case.write(COMMAND_REG, COMMIT)

    start = case.cursor + 900
    periods = 66
    band = 0
    for n in range(periods):
        base = start + n * PERIOD
        for tag in range(4):
            u, f, e = paths[tag].next()
            case.later(base + 192 * ((tag - DUT_TAG) % 4), case.sample, u, f, e, tag=tag)

        # band pairs, two for each tag in a period
        for slot in range(2):
            for tag in range(4):
                fre, fim, ere, eim = spectrum(rng, band, coherent=band > 3)
                case.later(base + 60 + slot * 260 + tag * 24, case.band, band, fre, fim, ere, eim,
                           tag=tag)
            band = (band + 1) % 64

        # configuration traffic
        for tag in range(4):
            if tag != DUT_TAG:
                case.later(base + 640 + tag * 8, case.write, MU, rng.randint(0, 65536), tag=tag)
                case.later(base + 644 + tag * 8, case.read, STATUS, tag=tag, wait=False)
        if n % 8 == 7:
            case.later(base + 690, case.read, STATUS, wait=False)
            case.later(base + 720, case.read, POWER_LO, wait=False)
        if n == 40:
            case.later(base + 740, case.write, MU, 4096)
        case.flush()

    # read the figures and the counters
    end = start + periods * PERIOD + 40
    case.read(BUSY_MAX, at=end, flag=CAPTURE + FIGURE_BUSY)
    case.read(SAMPLE_OVERRUNS, at=end + 16, flag=CAPTURE + FIGURE_OVERRUNS)
    for address in (BAND_DROPS, READ_DROPS, RESULT_DROPS, BAND_MISMATCHES, STATUS):
        case.read(address, at=case.cursor + 16)
    assert any(e[1] == K_MARGIN for e in case.expected)
    case.save()


# Run 2: configuration space

def config():
    case = Case("config", 2)
    rng = case.rng
    case.command(CMD_FILLER, 1)

    # reset values
    for address, (width, reset) in REGISTERS.items():
        assert case.expect_read(address) == reset & ((1 << width) - 1), hex(address)
        case.read(address)
    for address in READ_ONLY + [COMMAND_REG, 0x812, 0x84B, 0x080, 0x0FF, 0x300, 0xFFF]:
        case.read(address)
    for j in range(0, 64, 9):
        case.read(j)
        case.read(0x40 + j)
    for word in (0, 77, 255):
        case.read(SPEC_LO + word)
        case.read(SPEC_HI + word)
    for tap in (0, 300, 511, 512, 1023):
        case.read(TAP + tap)

    # write every register with random data, ignored addresses too
    values = {}
    for address, (width, _) in REGISTERS.items():
        data = rng.getrandbits(48)
        values[address] = data & ((1 << width) - 1)
        case.write(address, data)
    for address in READ_ONLY + [0x812, 0x0A0, 0x3FF]:
        case.write(address, rng.getrandbits(48))
    set_a = [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(64)]
    set_b = [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(64)]
    set_a[0], set_b[0] = -(1 << 23), (1 << 23) - 1
    set_a[1], set_b[1] = (1 << 23) - 1, -(1 << 23)
    write_coefficients(case, set_a, set_b, at=case.cursor + 8)

    # read everything back in full
    for address, value in values.items():
        assert case.expect_read(address) == value
        case.read(address, at=case.cursor + 4)
    for address in READ_ONLY + [COMMAND_REG, 0x812]:
        case.read(address)
    for j in range(64):
        assert case.expect_read(j) == set_a[j] & 0xFFFFFFFF
        assert case.expect_read(0x40 + j) == set_b[j] & 0xFFFFFFFF
        case.read(j)
        case.read(0x40 + j)

    # commit and read the coefficients once more
    case.write(CONTROL, 0x0, at=case.cursor + 4)
    case.write(COMMAND_REG, COMMIT)
    case.read(STATUS, at=case.cursor + 1000)
    for j in range(0, 64, 5):
        case.read(j)
        case.read(0x40 + j)
    case.save()


# Run 3: identification of a known path

def identify():
    case = Case("identify", 3)
    case.command(CMD_FILLER, 1)
    paths = Paths(case.rng, SPEAKER_PATH, FEEDFORWARD_PATH, u_level=1 << 21, f_level=1 << 20)
    case.write(CONTROL, 0xB, at=8)
    case.write(MU, 49152)
    case.write(DELTA, 0x40)
    case.write(CLIP, 40000)

    start = 100
    for n in range(56):
        u, f, e = paths.next()
        case.sample(u, f, e, at=start + n * PERIOD)
        if n % 14 == 13:
            case.read(POWER_LO, at=start + n * PERIOD + 640)
            case.read(GUARD_STATE)
    residuals = [signed(e[2], 24) for e in case.expected if e[1] == K_RESIDUAL]
    assert len(residuals) == 56
    early = sum(abs(r) for r in residuals[:10])
    late = sum(abs(r) for r in residuals[-10:])
    print(f"identify: mean residual {early // 10} at the start, {late // 10} at the end")
    assert late < early

    # every pass started without a wait, so the longest busy time is exact
    case.read(BUSY_MAX, at=case.cursor + 700, expect=BUSY_CYCLES)

    # read back every tap and the window power
    case.read(POWER_LO)
    case.read(POWER_HI)
    for tap in range(1024):
        case.read(TAP + tap)
    assert any(case.model.taps)
    case.read(STATUS)
    case.save()


# Run 4: stability guard, freeze and release

def guard():
    case = Case("guard", 4)
    case.command(CMD_FILLER, 1)
    rng = case.rng
    paths = Paths(rng, SPEAKER_PATH, FEEDFORWARD_PATH, u_level=1 << 21, f_level=1 << 20)
    case.write(CONTROL, 0xB, at=8)
    case.write(MU, 65536)
    case.write(DELTA, 0x10)
    case.write(GUARD_SHIFT, 1)
    case.write(GUARD_RATIO, 0)
    case.write(GUARD_COUNT, 3)

    watched = [0, 1, 2, 3, 5, 100, 511, 512, 513, 600]
    n = 0
    sample_at = 0

    # Send the samples before K of their band is formed, so that each filter pass waits a
    # few cycles for it. The spacing alternates by one cycle to give waits of both parities.
    def early_sample():
        nonlocal n, sample_at
        sample_at = 100 if n == 0 else sample_at + EARLY_SPACING + n % 2
        case.sample(*paths.next(), at=sample_at)
        n += 1
        if not case.model.frozen:
            case.read(GUARD_STATE, at=sample_at + 580)

    # adapt on the path, then turn it over so that the residual exceeds the error
    while n < 16:
        early_sample()
    paths.speaker = [-3 * g for g in SPEAKER_PATH]
    paths.feedforward = [-3 * g for g in FEEDFORWARD_PATH]
    while not case.model.frozen:
        early_sample()
        assert n < 30, "guard did not freeze"
    print(f"guard: frozen after sample {n}")
    case.read(SAMPLE_OVERRUNS, at=sample_at + 600, expect=0)
    start = sample_at - (n - 1) * PERIOD

    # frozen taps stay as they are
    base = start + (n - 1) * PERIOD
    case.read(STATUS, at=base + 640)
    frozen_taps = list(case.model.taps)
    for tap in watched:
        case.read(TAP + tap)
    for _ in range(3):
        case.sample(*paths.next(), at=start + n * PERIOD)
        n += 1
    assert case.model.taps == frozen_taps and case.model.frozen
    base = start + (n - 1) * PERIOD
    for tap in watched:
        case.read(TAP + tap, at=base + 640 if tap == 0 else None)
    case.read(GUARD_STATE)

    # release clears the taps and keeps the window power
    case.write(MU, 16384)
    case.write(GUARD_RATIO, 1)
    case.write(COMMAND_REG, RELEASE)
    assert not any(case.model.taps) and not case.model.frozen
    history = case.model.history_u18 + case.model.history_f18
    assert case.model.power == sum(x * x for x in history)
    assert case.model.power > 0
    case.read(STATUS, at=case.cursor + 300)
    case.read(POWER_LO)
    case.read(POWER_HI)
    case.read(GUARD_STATE)
    for tap in watched:
        case.read(TAP + tap)
    resume = case.cursor + 100

    # reconverge on the new path without a freeze
    for index in range(24):
        case.sample(*paths.next(), at=resume + index * PERIOD)
        n += 1
        assert not case.model.frozen, "guard froze again"
    assert case.model.read(STATUS) >> 17 & 1 == 0
    base = resume + 23 * PERIOD
    case.read(STATUS, at=base + 640)
    case.read(POWER_LO)
    case.read(POWER_HI)
    for tap in watched:
        case.read(TAP + tap)
    residuals = [signed(e[2], 24) for e in case.expected if e[1] == K_RESIDUAL]
    print(f"guard: mean residual after release {sum(map(abs, residuals[-24:-18])) // 6} "
          f"then {sum(map(abs, residuals[-6:])) // 6}")
    case.save()


# Run 5: overruns and drops

def overrun():
    case = Case("overrun", 5)
    rng = case.rng
    case.command(CMD_FILLER, 1)
    case.write(CONTROL, 0xF, at=8)
    case.write(MU, 8192)
    paths = Paths(rng, SPEAKER_PATH, FEEDFORWARD_PATH)

    # three back-to-back samples, the third is dropped
    case.sample(*paths.next(), at=100)
    case.sample(*paths.next())
    case.sample(*paths.next(), consumed=False)
    case.read(SAMPLE_OVERRUNS, at=100 + 3 * PERIOD, expect=1)

    # three pairs back to back, the third is dropped
    for slot in range(3):
        fre, fim, ere, eim = spectrum(rng, 20 + slot)
        case.band(20 + slot, fre, fim, ere, eim, at=case.cursor + 40 if slot == 0 else None,
                  consumed=slot < 2)
    case.read(BAND_DROPS, at=case.cursor + 40, expect=1)

    # two reads back to back, the second is dropped
    case.read(CONTROL, at=case.cursor + 40, wait=True)
    case.read(MU, wait=False, consumed=False)
    case.read(READ_DROPS, at=case.cursor + 40, expect=1)

    # withhold the slots while coherence reports pile up
    case.command(CMD_SLOTS, 0, at=case.cursor + 40)
    case.optional_kinds = {K_COHERENCE}
    reports = 40
    for slot in range(reports):
        band = 8 + slot
        fre, fim, ere, eim = spectrum(rng, band)
        case.band(band, fre, fim, ere, eim, at=case.cursor + 20)
    case.optional_kinds = set()

    # release the slots once the last coherence report has left the band statistics
    case.command(CMD_SLOTS, 1, at=case.cursor + 120)

    # counters after the queue drained
    case.read(RESULT_DROPS, at=case.cursor + 200, flag=DROP_COUNT)
    case.read(SAMPLE_OVERRUNS, expect=1)
    case.read(BAND_DROPS, expect=1)
    case.read(READ_DROPS, expect=1)
    case.read(BAND_MISMATCHES)
    for word in range(80, 88):
        case.read(SPEC_LO + word)
        case.read(SPEC_HI + word)

    # clear the counters
    case.write(COMMAND_REG, CLEAR, at=case.cursor + 8)
    for address in (SAMPLE_OVERRUNS, BAND_DROPS, READ_DROPS, RESULT_DROPS):
        case.read(address, at=case.cursor + 4, expect=0)
    case.sample(*paths.next(), at=case.cursor + 20)
    case.read(SAMPLE_OVERRUNS, at=case.cursor + 700, expect=0)
    case.save()


# Run 6: band statistics

def bands():
    case = Case("bands", 6)
    rng = case.rng
    case.command(CMD_FILLER, 1)
    case.write(CONTROL, 0xD, at=8)
    case.write(BETA, 2)
    case.write(WIND_BANDS, 2)
    case.write(WIND_PWR_THR, 16)

    # three frames, wind in the low bands of the second
    for frame in range(3):
        for k in range(64):
            if (k * 7 + frame) % 5 == 0:
                continue
            coherent = not (frame == 1 and k < 4)
            fre, fim, ere, eim = spectrum(rng, k, coherent=coherent)
            case.band(k, fre, fim, ere, eim, at=case.cursor + 20)

    # Send pairs whose coherence divides by zero, each closely followed by an ordinary pair.
    # BETA 0 takes each product as it is, so S_ff is 0 or far below S_ee.
    case.write(BETA, 0, at=case.cursor + 20)
    for k in (44, 45, 46):
        fre, fim = (0, 0) if k == 44 else (100, -60)
        case.band(k, fre, fim, 1 << 22, -(1 << 22), at=case.cursor + 40)
        fre, fim, ere, eim = spectrum(rng, k + 10)
        case.band(k + 10, fre, fim, ere, eim, at=case.cursor + 15)
    case.write(BETA, 2, at=case.cursor + 40)

    # reserved types, for this instance and for others
    for kind in (5, 6, 7):
        case.put(beat(kind, rng.getrandbits(23), 5, 3, tag=DUT_TAG), at=case.cursor + 20)
        case.put(beat(kind, 1, 2, 3, tag=(DUT_TAG + 1) % 4), at=case.cursor + 3)

    # imaginary beat alone, then one for another band
    case.put(beat(BAND_IM, 1000, 2000, 9, tag=DUT_TAG), at=case.cursor + 20)
    fre, fim, ere, eim = spectrum(rng, 10)
    case.put(beat(BAND_RE, fre, ere, 10, tag=DUT_TAG), at=case.cursor + 20)
    case.put(beat(BAND_IM, 5, 6, 11, tag=DUT_TAG), at=case.cursor + 20)
    case.put(beat(BAND_IM, fim, eim, 10, tag=DUT_TAG), at=case.cursor + 20)

    # a real beat replaced by another
    case.put(beat(BAND_RE, 123456, -98765, 12, tag=DUT_TAG), at=case.cursor + 20)
    fre, fim, ere, eim = spectrum(rng, 13)
    case.band(13, fre, fim, ere, eim, at=case.cursor + 1)

    # band beats back to back, the third pair is dropped
    for slot in range(3):
        fre, fim, ere, eim = spectrum(rng, 30 + slot)
        case.band(30 + slot, fre, fim, ere, eim, at=case.cursor + 40 if slot == 0 else None,
                  consumed=slot < 2)
    assert case.model.read(BAND_MISMATCHES) == 3
    assert case.model.read(RESERVED_BEATS) == 3

    # counters and the spectra of every band
    case.read(BAND_MISMATCHES, at=case.cursor + 40)
    case.read(RESERVED_BEATS)
    case.read(BAND_DROPS, expect=1)
    for word in range(256):
        case.read(SPEC_LO + word)
        case.read(SPEC_HI + word)
    print(f"bands: wind flag at the end {case.model.wind_flag}, "
          f"wind reports {sum(1 for e in case.expected if e[1] == K_WIND)}")
    case.save()


# Run 7: reset of the instance alone in mid-traffic

def reset():
    case = Case("reset", 7)
    rng = case.rng
    case.command(CMD_FILLER, 1)
    paths = Paths(rng, SPEAKER_PATH, FEEDFORWARD_PATH)
    case.write(CONTROL, 0xB, at=8)
    case.write(MU, 20000)
    case.write(RATE, 300)
    case.write(SAFE_TARGET, 4000)
    for n in range(3):
        case.sample(*paths.next(), at=100 + n * PERIOD)
    case.read(STATUS, at=case.cursor + 640)
    case.read(MU)

    # one more sample without results, then reset at a random point of its pass
    case.write(CONTROL, 0x1, at=case.cursor + 40)
    case.sample(*paths.next(), at=case.cursor + 40)
    case.command(CMD_RANDOM_DELAY, 511)
    length = 16
    start = case.command(CMD_RESET, length)
    case.model = Ancd(inst_tag=DUT_TAG)
    release = start + length

    # traffic for other tags straight through the reset
    for index in range(40):
        tag = (DUT_TAG + 1 + index % 3) % 4
        case.later(start + 3 * index, case.put,
                   beat(rng.randint(0, 4), rng.getrandbits(23), rng.getrandbits(23),
                        rng.getrandbits(23), tag=tag))

    # beats for this instance during reset and the sweep are lost
    case.later(start + 2, case.write, MU, 777, consumed=False)
    case.later(start + 7, case.read, CONTROL, wait=False, consumed=False)
    case.later(release + 10, case.sample, 1000, 2000, 3000, consumed=False)
    case.later(release + 100, case.write, RATE, 999, consumed=False)
    case.later(release + 200, case.read, RATE, wait=False, consumed=False)
    case.later(release + FIRST_CONSUMED - 2, case.write, SAFE_TARGET, 555, consumed=False)
    case.flush()

    # the first consumed beat sits in the west port register after the sweep
    case.read(CONTROL, at=release + FIRST_CONSUMED - 1, wait=False, consumed=False)
    case.read(FIT_BANDS, at=release + FIRST_CONSUMED, wait=False)
    case.read(READ_DROPS, at=case.cursor + 30)
    for address in (MU, RATE, SAFE_TARGET, CONTROL, STATUS, POWER_LO, GUARD_STATE,
                    SAMPLE_OVERRUNS, TAP + 1, TAP + 513):
        case.read(address)
    case.sample(*paths.next(), at=case.cursor + 20)
    case.read(POWER_LO, at=case.cursor + 700)
    case.save()


# Run 8: latency in every mode, and the reset that must follow a shift

def modes():
    case = Case("modes", 8)
    rng = case.rng
    case.command(CMD_FILLER, 1)
    paths = Paths(rng, SPEAKER_PATH, FEEDFORWARD_PATH)
    memories = (TAP, TAP + 512, 5, 0x45, SPEC_LO + 80)

    # move registers and memories away from their reset values
    case.write(SETTLE, 5, at=8)
    case.write(CONTROL, 0x3)
    case.write(MU, 30000)
    case.write(5, 0x123456 | (0x654321 << 24))
    fre, fim, ere, eim = spectrum(rng, 20)
    case.band(20, fre, fim, ere, eim, at=case.cursor + 20)
    case.sample(*paths.next(), at=case.cursor + 20)
    case.read(SETTLE, at=case.cursor + 640)
    for address in (CONTROL, POWER_LO) + memories:
        assert case.expect_read(address) != 0, hex(address)
        case.read(address)

    # capture mode
    case.command(CMD_MODE, 1, at=case.cursor + 20)
    case.read(SETTLE, at=case.cursor + 40)
    case.write(RATE, 777)
    case.read(RATE, at=case.cursor + 10)

    # Queue results for the shift. The reset after it must discard them, so none is
    # expected, and a stale one would fail against the reset values read later.
    case.command(CMD_SLOTS, 0, at=case.cursor + 20)
    for address in (SETTLE, RATE, MU, CONTROL, TAP):
        case.read(address, at=case.cursor + 12, wait=False, consumed=False)

    # shift ones with own empty slots offered, none of which may be filled
    case.command(CMD_MODE, 3 | 4 | 8, at=case.cursor + 20)
    case.command(CMD_SLOTS, 1, at=case.cursor + 10)

    # Send only empty slots of tag 3 from before the shift ends until the reset acts.
    # The ones leave the fill enable, the queue head and a strap register on a chain at
    # 1, so a netlist with its strap register on a chain fills one of them at the first
    # edge after the shift. No own slot is sent, since the fill may take it.
    assert DUT_TAG != 3
    case.command(CMD_SLOTS, 2, at=case.cursor + SHIFT_CYCLES)
    case.command(CMD_MODE, 0, at=case.cursor + 10)
    length = 16
    start = case.command(CMD_RESET, length, at=case.cursor + 4)
    release = start + length
    case.model = Ancd(inst_tag=DUT_TAG)
    case.command(CMD_SLOTS, 1, at=start + 4)

    # reset values and cleared memories after the sweep
    case.read(SETTLE, at=release + FIRST_CONSUMED + 8)
    for address in (RATE, MU, CONTROL, STATUS, POWER_LO, READ_DROPS, RESULT_DROPS) + memories:
        case.read(address)
    assert all(case.expect_read(address) == 0 for address in memories)

    # function after the reset
    case.write(CONTROL, 0x3, at=case.cursor + 10)
    case.write(MU, 30000)
    case.sample(*paths.next(), at=case.cursor + 20)
    case.read(POWER_LO, at=case.cursor + 640)
    case.read(TAP)
    assert case.expect_read(TAP) != 0
    case.write(RATE, 1234)
    case.read(RATE, at=case.cursor + 10)
    case.save()


# Run 9: coefficient sets with a steady factor

def coefset():
    case = Case("coefset", 9)
    rng = case.rng
    case.command(CMD_FILLER, 1)
    paths = Paths(rng, SPEAKER_PATH, FEEDFORWARD_PATH)
    case.write(CONTROL, 0x8, at=8)
    case.write(RATE, 8192)
    gap = 1400
    sets = 0

    def samples(count):
        for _ in range(count):
            case.sample(*paths.next(), at=case.cursor + gap)

    # steady factor 0: no set before the commit
    set_a = random_coefficients(rng, 1 << 22)
    set_b = random_coefficients(rng, 1 << 22)
    samples(2)
    write_coefficients(case, set_a, set_b, at=case.cursor + 800)
    samples(2)
    case.read(STATUS, at=case.cursor + 600)
    assert case.model.load_pending
    assert not any(e[1] in (K_COEF, K_STATUS) for e in case.expected)

    # commit gives set A exactly
    case.write(COMMAND_REG, COMMIT, at=case.cursor + 10)
    sets += 1
    values, status = last_set(case, sets)
    assert values == set_a and status & 0x1FFFF == 0
    samples(1)
    case.read(STATUS, at=case.cursor + 600)

    # a new target while a load is pending holds the factor
    case.write(SAFE_TARGET, 32768, at=case.cursor + 10)
    set_a = random_coefficients(rng, 1 << 23)
    set_b = random_coefficients(rng, 1 << 23)
    write_coefficients(case, set_a, set_b, at=case.cursor + 10)
    samples(2)
    assert case.model.factor == 0
    case.read(STATUS, at=case.cursor + 600)
    case.write(COMMAND_REG, COMMIT, at=case.cursor + 10)
    sets += 1
    assert last_set(case, sets)[0] == set_a

    # climb to B
    samples(4)
    sets += 4
    assert case.model.factor == 32768
    case.write(SAFE_TARGET, 65536, at=case.cursor + 600)
    samples(5)
    sets += 4
    values, status = last_set(case, sets)
    assert values == set_b and status & 0x1FFFF == 65536
    case.read(STATUS, at=case.cursor + 600)

    # the send command repeats the set
    case.write(COMMAND_REG, SEND, at=case.cursor + 10)
    sets += 1
    assert last_set(case, sets)[0] == set_b

    # send again while the result queue is full, so the scheduler must wait for every beat
    case.command(CMD_SLOTS, 0, at=case.cursor + 600)
    case.write(COMMAND_REG, SEND, at=case.cursor + 40)
    sets += 1
    case.command(CMD_SLOTS, 1, at=case.cursor + 300)
    assert last_set(case, sets)[0] == set_b

    # back to A
    case.write(SAFE_TARGET, 0, at=case.cursor + 600)
    case.write(RATE, 20000)
    samples(4)
    sets += 4
    values, status = last_set(case, sets)
    assert values == set_a and status & 0x1FFFF == 0
    case.read(STATUS, at=case.cursor + 600)
    for j in (0, 31, 63):
        case.read(j)
        case.read(0x40 + j)
    case.save()


# Run 10: howling margin at a resonance

def margin():
    band = 40
    amplitude = 0.9 * (1 << 17)
    omega = math.pi * (2 * band + 1) / 128

    def build(coefficients, with_freeze):
        case = Case("margin", 10)
        case.command(CMD_FILLER, 1)
        case.write(CONTROL, 0xB, at=8)
        case.write(MU, 65536)
        case.write(DELTA, 1)
        case.write(SETTLE, 0)
        case.write(SAFE_TARGET, 32768)
        case.write(RATE, 4096)
        case.write(FIT_BANDS, 2)
        case.write(COMMAND_REG, RELEASE)
        write_coefficients(case, coefficients, coefficients, at=case.cursor + 300)
        case.write(COMMAND_REG, COMMIT)

        # an impulse on u writes the resonance into the taps one delay a sample
        start = case.cursor + 900
        for n in range(64):
            u = (1 << 23) - 1 if n == 0 else 0
            e = int(amplitude * 0.99 ** n * math.cos(omega * n))
            case.sample(u, 0, e, at=start + n * PERIOD)
            if n in (3, 12, 62):
                case.read(STATUS, at=start + n * PERIOD + 640)
        if not with_freeze:
            return case

        # a valid sweep moves the factor to 0, a freeze back to the safe target
        n = 64
        case.sample(0, 0, 0, at=start + n * PERIOD)
        case.read(STATUS, at=start + n * PERIOD + 640)
        case.write(RATE, 0)
        case.write(GUARD_COUNT, 1)
        case.write(GUARD_SHIFT, 0)
        case.write(GUARD_RATIO, 0)
        n += 1
        case.sample((1 << 23) - 1, 0, -(1 << 16), at=start + n * PERIOD)
        assert case.model.frozen
        case.read(STATUS, at=start + n * PERIOD + 640)
        case.write(RATE, 4096)
        for _ in range(4):
            n += 1
            case.sample(0, 0, 0, at=start + n * PERIOD)
        case.read(STATUS, at=start + n * PERIOD + 640)
        case.read(GUARD_STATE)
        return case

    # find S of the band from a first pass, then aim K beyond the critical point
    probe = build([0] * 64, False)
    taps = [R18(w) for w in probe.model.taps[:band]]
    s_re = sum(t * math.cos(omega * d) for d, t in enumerate(taps))
    s_im = -sum(t * math.sin(omega * d) for d, t in enumerate(taps))
    size = math.hypot(s_re, s_im)
    level = 1.5 * (1 << 35) / size
    assert level / 32 < 120000, "K would saturate"
    coefficients = resonant_coefficients(band, level, math.pi - math.atan2(s_im, s_re))
    case = build(coefficients, True)

    reports = [e[2] for e in case.expected if e[1] == K_MARGIN]
    assert len(reports) == 1, reports
    report = reports[0]
    print(f"margin: report {signed(report, 16)} at band {(report >> 16) & 63}, "
          f"valid {report >> 31}")
    assert signed(report, 16) == -32768 and (report >> 16) & 63 == band and report >> 31
    morphed_sweep(case)
    case.save()


def morphed_sweep(case):
    """A sweep whose K comes from a set between A and B, with band 0 near the critical point"""
    full = (1 << 23) - 1
    factor = 0x5AC3

    # release, and let the factor reach the safe target in one sample
    case.write(GUARD_COUNT, 0, at=case.cursor + 800)
    case.write(SAFE_TARGET, factor)
    case.write(RATE, 65536)
    case.write(CONTROL, 0x9)
    case.write(COMMAND_REG, RELEASE)

    # full-scale u and e at DC identify a low-pass path, which gives band 0 a large S
    at = case.cursor + 300
    for n in range(10):
        case.sample(full, 0, full, at=at + n * PERIOD)
    assert case.model.factor == factor
    case.write(CONTROL, 0x8, at=case.cursor + 800)
    s_band = band_value(case.model.taps[:512], 0)

    # Aim L close to -1, in the direction in which a fall of one in every rounded
    # coefficient moves it, so that the margin sees the last bit of the morph.
    fall = -band_value([64] * 64, 0)
    direction = s_band * fall / abs(s_band * fall)
    if direction.real < 0:
        direction = -direction
    assert direction.real > 0.3
    target = (-1 + 0.03 * direction) * (1 << 26) / s_band

    # Put every morphed coefficient on a rounding boundary of r18, and choose a step
    # whose product with the factor's low byte has bit 9 set, so that the low partial
    # product of the morph carries into its last bit.
    values = [v - (v - 32) % 64 for v in aimed(target, 0)]
    step = next(n for n in range(700, 1000) if (n * (factor & 0xFF)) >> 9 & 1)
    offset = (factor * step + 256) >> 9
    set_a = [v - offset for v in values]
    set_b = [a + 128 * step for a in set_a]
    assert [morph(factor, a, b) for a, b in zip(set_a, set_b)] == values
    assert all((v + 32) % 64 == 0 for v in values)

    # check that the margin depends on that bit before using the set
    lower = copy.deepcopy(case.model)
    write_coefficients(case, set_a, set_b, at=case.cursor + 800)
    case.write(COMMAND_REG, COMMIT)
    for j in range(64):
        lower.step(beat(WRITE, j, set_a[j] - 1, set_b[j] - 1, tag=DUT_TAG))
    lower.step(beat(WRITE, COMMAND_REG, COMMIT, 0, tag=DUT_TAG))
    at = case.cursor + 800
    for n in range(64):
        case.sample(0, 0, 0, at=at + n * PERIOD)
        lower.step(beat(SAMPLE, 0, 0, 0, tag=DUT_TAG))
    case.read(STATUS, at=case.cursor + 800)
    report = [e[2] for e in case.expected if e[1] == K_MARGIN][-1]
    report_lower = [payload for kind, payload in lower.results if kind == K_MARGIN][-1]
    print(f"margin: morphed set at factor {factor:#x}, S of band 0 {s_band}, margin "
          f"{signed(report, 16)} at band {(report >> 16) & 63}, {signed(report_lower, 16)} "
          f"with every coefficient one lower")
    assert (report >> 16) & 63 == 0 and report >> 31 and report != report_lower


# Run 11: window power and regularizer over their whole range

def power():
    case = Case("power", 11)
    rng = case.rng
    case.command(CMD_FILLER, 1)
    case.write(CONTROL, 0x3, at=8)
    case.write(MU, 16384)
    case.write(DELTA, 0)
    at = 100

    def step(u, f, e, reads=False):
        nonlocal at
        case.sample(u, f, e, at=at)
        if reads:
            case.read(POWER_LO, at=at + 600)
            case.read(POWER_HI)
        at += PERIOD

    # an empty window with no regularizer, then tiny signals
    step(0, 0, 0, reads=True)
    for n in range(6):
        level = 1 << (2 * n)
        u = rng.randint(-level, level)
        f = rng.randint(-level, level)
        step(u, f, rng.randint(-4 * level, 4 * level), reads=True)

    # one sample at each regularizer, from the smallest to the largest
    for delta in (1, 0x3F, 0x1000, 0x2A0000, 0x5000000, 0xFFFFFFFF):
        case.write(DELTA, delta, at=at - 100)
        u = rng.randint(-(1 << 16), 1 << 16)
        f = rng.randint(-(1 << 14), 1 << 14)
        step(u, f, rng.randint(-(1 << 18), 1 << 18))

    # full-scale samples until the regularized power passes 2^42
    full = (1 << 23) - 1
    previous = 0
    for n in range(150):
        u = full if rng.random() < 0.5 else -full - 1
        f = full if rng.random() < 0.5 else -full - 1
        e = sat(u // 3 - f // 5 + previous // 4 + rng.randint(-(1 << 20), 1 << 20), 24)
        previous = u
        step(u, f, e, reads=n % 16 == 15)
    regularized = case.model.power + case.model.reg("DELTA") * 256
    print(f"power: window power 2^{math.log2(case.model.power):.2f}, "
          f"regularized 2^{math.log2(regularized):.2f}")
    assert regularized >= 1 << 42
    case.read(POWER_LO, at=at)
    case.read(POWER_HI)
    for tap in (0, 1, 2, 255, 256, 511, 512, 513, 1023):
        case.read(TAP + tap)
    boundary_divisors(case)
    case.save()


def boundary_divisors(case):
    """Divisors of the step whose low 13, 26 and 39 bits are zero, one sample each"""
    sample = 1 << 22

    # reset to empty the window
    length = 16
    start = case.command(CMD_RESET, length, at=case.cursor + 200)
    case.model = Ancd(inst_tag=DUT_TAG)
    case.write(CONTROL, 0x3, at=start + length + FIRST_CONSUMED + 8)
    case.write(MU, 65536)

    # The reciprocal's first step forms 2^48 - den in 13-bit blocks, so a carry leaves block
    # k only when the low 13(k+1) bits of den are zero. Dropping it lowers the dividend 2^63
    # by 2^(28+13k), which moves the inverse only when 2^63 mod den is smaller than that.
    at = case.cursor + 200
    for block in range(3):
        unit = 1 << max(16, 13 * (block + 1))
        lost = 1 << 28 + 13 * block
        count = block + 1

        # choose the divisor by its quotient
        for inverse in range(65535, 1 << 15, -1):
            den = (1 << 63) // inverse // unit * unit
            if den > 1 << 47 and (1 << 63) % den < lost:
                break
        lowered = ((1 << 63) - lost) // den
        assert inverse == (1 << 63) // den and lowered < inverse

        # Place the regularized power at den / 2^8 with a window of u samples at 2^16. With a
        # residual of 2^16 and MU at unity, every tap that the window covers gains the inverse.
        delta = ((den >> 8) - (count << 32)) >> 8
        case.write(DELTA, delta, at=at - 100)

        # aim the residual at 2^16 from the estimate of a copy of the model
        probe = copy.deepcopy(case.model)
        probe.step(beat(SAMPLE, sample, 0, 0, tag=DUT_TAG))
        estimate = -[signed(p, 24) for k, p in probe.results if k == K_RESIDUAL][-1]
        before = case.model.taps[:count]
        case.sample(sample, 0, sample + estimate, at=at)
        assert case.model.power + delta * 256 == den >> 8
        assert [a - b for a, b in zip(case.model.taps[:count], before)] == [inverse] * count
        print(f"power: divisor {den:#014x}, inverse {inverse}, {lowered} if the carry out of "
              f"block {block} of the first step is lost")
        at += PERIOD

    # read the taps that hold the sums of the inverses
    case.read(POWER_LO, at=at - PERIOD + 640)
    case.read(POWER_HI)
    for tap in range(4):
        case.read(TAP + tap)


# Run 12: validity after SETTLE, and margins that need the imaginary part of L

def sweeps():
    case = Case("sweeps", 12)
    case.command(CMD_FILLER, 1)
    band = 40
    omega = math.pi * (2 * band + 1) / 128
    full = (1 << 23) - 1
    settle = 3
    case.write(CONTROL, 0x3, at=8)
    case.write(MU, 65536)
    case.write(DELTA, 1)
    case.write(SETTLE, settle)
    case.write(FIT_BANDS, 2)

    # a decaying resonance at the band after an impulse on u
    def response(delay):
        return int(0.9 * (1 << 17) * 0.99 ** delay * math.cos(omega * delay))

    def samples(count, first_delay=None):
        at = case.cursor + 800
        for n in range(count):
            u, e = 0, 0
            if first_delay is not None:
                delay = first_delay + n
                u = full if delay == 0 else 0
                e = response(delay)
            case.sample(u, 0, e, at=at + n * PERIOD)

    # Each commit waits for the identifier and the evaluator to finish the last sample, and
    # the next sample waits for the committed set, because the sweep restarts when it is sent.
    def sweep(count_before=None, impulse=False):
        if count_before is not None:
            case.write(COMMAND_REG, RELEASE, at=case.cursor + 800)
            samples(count_before, 0 if impulse else None)
        case.write(COMMAND_REG, COMMIT, at=case.cursor + 800)
        samples(64, count_before if impulse else None)
        case.read(STATUS, at=case.cursor + 800)
        return [e[2] for e in case.expected if e[1] == K_MARGIN][-1]

    # the sweep is invalid when its band 0 comes with the last settling sample, valid one later
    assert sweep(settle - 1) >> 31 == 0
    assert sweep(settle, impulse=True) >> 31 == 1

    # hold the taps, so that S stays as the resonance left it, and let the scheduler hold
    # the factor at 0 because the fit is below FIT_THR
    case.write(CONTROL, 0xA)
    case.write(MARGIN_THR, -32768 & 0xFFFF)
    case.write(FIT_THR, -1000 & 0xFFFF)
    s_band = band_value(case.model.taps[:512], band)
    print(f"sweeps: S of band {band} is {s_band}")

    # L near -1 with a large imaginary part, then again with three coefficients at full
    # scale, which the evaluator's rounding to 18 bits must saturate
    loop = 0.9 * complex(math.cos(math.pi - 0.6), math.sin(math.pi - 0.6))
    target = loop * (1 << 26) / s_band
    for fixed in ({}, {0: full, 9: full, 17: full}):
        coefficients = aimed(target, band, fixed)
        write_coefficients(case, coefficients, coefficients, at=case.cursor + 100)
        report = sweep()
        print(f"sweeps: margin {signed(report, 16)} at band {(report >> 16) & 63}, "
              f"valid {report >> 31}")
        assert (report >> 16) & 63 == band and report >> 31
    assert case.model.factor == 0 and case.model.results_valid
    case.save()


# Run 13: reports of band pairs at the closest spacing

def pair_spacing():
    case = Case("pair_spacing", 13)
    rng = case.rng
    case.command(CMD_FILLER, 1)
    registers = (CONTROL, MU, DELTA, BETA, WIND_BANDS, WIND_COH_THR, SETTLE, RATE)

    # Draw a pair whose coherence is neither 0 nor clamped, so that its division runs in full
    def unrelated(band):
        for _ in range(100):
            values = spectrum(rng, band, coherent=False)
            fre, fim, ere, eim = values
            probe = copy.deepcopy(case.model)
            probe.step(beat(BAND_RE, fre, ere, band, tag=DUT_TAG))
            probe.step(beat(BAND_IM, fim, eim, band, tag=DUT_TAG))
            if 0 < coherence(*probe.spec[4 * band:4 * band + 4]) < 60000:
                return values
        raise AssertionError(f"no pair of band {band} divides in full")

    # A pair with E equal to F has a coherence of one or more, and a pair of zeros a zero
    # divisor, so the division of each settles at once.
    def equal(band):
        fre, fim, _, _ = spectrum(rng, band)
        return fre, fim, fre, fim

    def zero(band):
        return 0, 0, 0, 0

    def pairs(at, first, second, band_a, band_b):
        case.band(band_a, *first(band_a), at=at)
        case.band(band_b, *second(band_b), at=at + 16)

    def counters():
        case.read(RESULT_DROPS, at=case.cursor + 120)
        case.read(BAND_DROPS)
        case.read(BAND_MISMATCHES)

    # spectra of every band, E unrelated to F below band 32 and equal above
    case.write(CONTROL, 0x4, at=8)
    case.write(WIND_BANDS, 5)
    case.write(BETA, 2)
    for band in range(64):
        values = spectrum(rng, band, coherent=False) if band < 32 else equal(band)
        case.band(band, *values, at=case.cursor + 20)

    # a read whose data meets the earlier report in the holding registers
    for delay in range(20, 71):
        case.write(BETA, 1 + delay % 3, at=case.cursor + 60)
        at = case.cursor + 40
        pairs(at, unrelated, equal, rng.randint(0, 31), rng.randint(32, 63))
        case.read(rng.choice(registers), at=at + 17 + delay, wait=False)
    counters()

    # residual reports in place of the read, the pairs at every offset in the period
    paths = Paths(rng, SPEAKER_PATH, FEEDFORWARD_PATH)
    case.write(CONTROL, 0x7, at=case.cursor + 20)
    case.write(MU, 20000)
    start = case.cursor + 100
    for n, offset in enumerate(range(180, 381)):
        base = start + n * PERIOD
        case.sample(*paths.next(), at=base)
        pairs(base + offset, unrelated, equal, rng.randint(0, 31), rng.randint(32, 63))
    counters()

    # Two band 0 pairs, whose wind reports meet behind a coherence report or a read. BETA 0
    # for the second pair makes its spectra those of the pair alone, so that its division
    # settles at once. An earlier pair mixes into the spectra of the first, whose division
    # then runs in full.
    def wind_pairs(at, second):
        case.write(BETA, 2, at=at - 80)
        case.band(0, *spectrum(rng, 0, coherent=False), at=at - 60)
        case.band(0, *unrelated(0), at=at)
        case.write(BETA, 0, at=at + 8)
        case.band(0, *second(0), at=at + 16)

    case.write(CONTROL, 0x4, at=case.cursor + 700)
    case.write(WIND_BANDS, 0)
    for n in range(4):
        wind_pairs(case.cursor + 120, equal if n % 2 else zero)
    case.write(CONTROL, 0x0, at=case.cursor + 60)
    for delay in range(20, 71):
        at = case.cursor + 120
        wind_pairs(at, equal if delay % 2 else zero)
        case.read(rng.choice(registers), at=at + 17 + delay, wait=False)
    counters()

    kinds = [sum(1 for e in case.expected if e[1] == kind) for kind in (K_COHERENCE, K_WIND)]
    print(f"pair_spacing: {kinds[0]} coherence and {kinds[1]} wind reports")
    assert all(case.model.read(address) == 0 for address in (RESULT_DROPS, BAND_DROPS))
    case.save()


# Run 14: release and send in one COMMAND write

def release_send():
    case = Case("release_send", 14)
    rng = case.rng
    case.command(CMD_FILLER, 1)
    paths = Paths(rng, SPEAKER_PATH, FEEDFORWARD_PATH, u_level=1 << 21, f_level=1 << 20)
    case.write(CONTROL, 0xB, at=8)
    case.write(MU, 49152)
    case.write(DELTA, 0x40)
    case.write(SETTLE, 0)
    case.write(RATE, 0)
    case.write(COMMAND_REG, RELEASE)
    write_coefficients(case, random_coefficients(rng), random_coefficients(rng),
                       at=case.cursor + 300)
    case.write(COMMAND_REG, COMMIT)
    sets = 1
    at = case.cursor + 800

    def samples(count, quiet=False):
        nonlocal at
        for _ in range(count):
            u, f, e = paths.next()
            if quiet:
                e = rng.randint(-16, 16)
            case.sample(u, f, e, at=at)
            at += PERIOD

    # Write release and send together, with the identifier idle or in the middle of a
    # sample, and check the flags of the set against those after the release.
    def release_and_send(offset, flag):
        nonlocal sets
        base = at - PERIOD
        assert case.model.status() >> flag & 1
        if offset > 544:
            case.read(STATUS, at=base + offset - 40)
        case.write(COMMAND_REG, RELEASE | SEND, at=base + offset)
        sets += 1
        _, status = last_set(case, sets)
        assert status >> 17 & 1 == 0 and status >> 19 & 1 == 0
        print(f"release_send: status beat {status:#08x} at offset {offset}, "
              f"flag {flag} set before the write")

        # read the state once the release and the next sample are done
        samples(1)
        case.read(STATUS, at=at - PERIOD + 700)
        case.read(GUARD_STATE)

    # a whole sweep gives a valid report
    samples(64)
    assert case.model.results_valid
    release_and_send(700, 19)

    # the sweep in progress ends valid, and the next write lands during a sample
    samples(63)
    assert case.model.results_valid
    samples(1)
    release_and_send(100, 19)

    # adapt, then freeze the model on a near-silent error microphone
    def freeze():
        case.write(GUARD_COUNT, 0, at=at - 100)
        samples(16)
        case.write(GUARD_COUNT, 1, at=at - 100)
        case.write(GUARD_RATIO, 0)
        case.write(GUARD_SHIFT, 0)
        samples(1, quiet=True)
        assert case.model.frozen

    freeze()
    release_and_send(700, 17)
    freeze()
    samples(1)
    release_and_send(300, 17)
    case.save()


# Run 15: a COEF write that cuts a set short while another set is remembered

# Coefficient beats of a set that a COEF write cuts short while the result queue is full
# and no own slot passes: the 16 queue entries and the holding register
CUT_BEATS = 17


def cut_set():
    case = Case("cut_set", 15)
    rng = case.rng
    case.command(CMD_FILLER, 1)
    paths = Paths(rng, SPEAKER_PATH, FEEDFORWARD_PATH)
    case.write(CONTROL, 0x8, at=8)
    case.write(SETTLE, 0xFFFF)
    case.write(SAFE_TARGET, 65536)
    case.write(COMMAND_REG, RELEASE)
    set_a = random_coefficients(rng)
    set_b = random_coefficients(rng)
    write_coefficients(case, set_a, set_b, at=case.cursor + 300)
    case.write(COMMAND_REG, COMMIT)
    sets = 1

    # load one coefficient pair far from the committed one
    def load_pair(index, at):
        for values in (set_a, set_b):
            values[index] = -values[index] + (1 << 20 if values[index] < 0 else -(1 << 20))
        data = (set_a[index] & 0xFFFFFF) | ((set_b[index] & 0xFFFFFF) << 24)
        case.write(index, data, at=at)

    for load in range(6):
        second_send = load % 2 == 1
        base = case.cursor + 800
        case.write(RATE, rng.randint(600, 1600), at=base - 100)

        # a factor change sends a set, and a send command a second one
        case.sample(*paths.next(), at=base)
        sets += 1
        case.command(CMD_SLOTS, 0, at=base + 620)
        first = len(case.expected)
        case.write(COMMAND_REG, SEND, at=base + 640)

        # a factor change or a second send while that set is stalled is remembered
        if second_send:
            case.write(COMMAND_REG, SEND, at=base + 768)
        else:
            case.sample(*paths.next(), at=base + 768)
        assert len(case.expected) == first + 2 * 65
        assert all(e[1] in (K_COEF, K_STATUS) for e in case.expected[first:])

        # One COEF write cuts the stalled set short and cancels the remembered one. The
        # model sends both sets at their requests, so keep only the beats that the full
        # queue took before the cut.
        del case.expected[first + CUT_BEATS:]
        index, other = rng.sample(range(64), 2)
        offset = rng.randint(808, 1008)
        load_pair(index, base + offset)
        assert case.model.load_pending
        case.command(CMD_SLOTS, 1, at=base + 1100)

        # no set while the load is pending, then the commit sends the new one
        case.sample(*paths.next(), at=base + 2 * PERIOD)
        load_pair(other, base + 2 * PERIOD + 300)
        for period in range(3, 6):
            case.sample(*paths.next(), at=base + period * PERIOD)
        case.write(COMMAND_REG, COMMIT, at=case.cursor + 300)
        sets += 1
        values, status = last_set(case, sets)
        factor = status & 0x1FFFF
        assert values == [morph(factor, a, b) for a, b in zip(set_a, set_b)]
        assert status >> 20 & 1
        case.read(STATUS, at=case.cursor + 700)
        print(f"cut_set: load {load}, {'send' if second_send else 'factor change'} "
              f"remembered, COEF {index} written at {offset}, COEF {other} later, "
              f"factor {factor}")
    case.save()


# Run 16: K of a sample that waits for it, at the factor of the sample before

def factor_wait():
    case = Case("factor_wait", 16)
    rng = case.rng
    case.command(CMD_FILLER, 1)
    paths = Paths(rng, SPEAKER_PATH, FEEDFORWARD_PATH, u_level=1 << 21, f_level=1 << 20)
    case.write(CONTROL, 0xB, at=8)
    case.write(MU, 65536)
    case.write(SETTLE, 0xFFFF)
    case.write(RATE, 65536)
    case.write(COMMAND_REG, RELEASE)

    # Load set A zero and set B large, and identify the path while the load holds the
    # factor and the sweep, so that S is large from the first band of the sweep.
    set_b = [int(rng.randint(-(1 << 23), (1 << 23) - 1) / (1 + j / 8)) for j in range(64)]
    write_coefficients(case, [0] * 64, set_b, at=case.cursor + 300)
    at = case.cursor + 100
    for _ in range(40):
        case.sample(*paths.next(), at=at)
        at += PERIOD
    case.write(COMMAND_REG, COMMIT, at=at)

    # Swing the factor between 0 and 1.0, at every sample in the first sweep and at the
    # waiting samples alone in the second, because a set at every sample of both would
    # pass the testbench's 8,192 expected results. Every second sample arrives as the busy
    # time of the one before ends, so its filter pass waits for K.
    at = case.cursor + 900
    target = 65536
    for n in range(2 * 64):
        case.sample(*paths.next(), at=at)
        if n < 64 or n % 2 == 0:
            case.write(SAFE_TARGET, target, at=at + 100)
            target ^= 65536
        at += 900 if n % 2 else rng.randint(BUSY_CYCLES, BUSY_CYCLES + 8)
    case.read(STATUS, at=case.cursor + 800)
    reports = [e[2] for e in case.expected if e[1] == K_MARGIN]
    print("factor_wait: margins " + ", ".join(f"{signed(r, 16)} at band {(r >> 16) & 63}"
                                            for r in reports))
    case.save()


# Run 17: a sweep restart between the wait for K and the first tap read

# Cycles from a COMMIT write to the sweep restart, when the committed set never stalls
COMMIT_RESTART = 577


def form_restart():
    case = Case("form_restart", 17)
    case.command(CMD_FILLER, 1)
    full = (1 << 23) - 1
    case.write(CONTROL, 0x9, at=8)
    case.write(MU, 65536)
    case.write(DELTA, 1)
    case.write(SETTLE, 0xFFFF)
    case.write(RATE, 65536)
    case.write(COMMAND_REG, RELEASE)

    # full-scale u and e at DC identify a low-pass path, which gives band 0 a large S
    at = case.cursor + 300
    for n in range(10):
        case.sample(full, 0, full, at=at + n * PERIOD)
    case.write(CONTROL, 0x8, at=case.cursor + 800)
    s_band = band_value(case.model.taps[:512], 0)

    # Set A gives K = 0 and a margin of 0 in every band, set B puts L of band 0 at -0.9
    set_a = [0] * 64
    set_b = aimed(-0.9 * (1 << 26) / s_band, 0)
    write_coefficients(case, set_a, set_b, at=case.cursor + 100)
    case.write(COMMAND_REG, COMMIT)

    # Accept a sample that steps the factor 2 to 5 cycles before the restart of a commit, so
    # that it has passed its wait for K and its filter pass starts while the evaluator forms
    # K of band 0. That K serves the next sample, which must see the factor that this sample
    # has set.
    for lead in range(2, 6):
        factor = case.model.factor
        case.write(SAFE_TARGET, 65536 - factor, at=case.cursor + 800)
        commit = case.write(COMMAND_REG, COMMIT, at=case.cursor + 100)
        case.sample(0, 0, 0, at=commit + COMMIT_RESTART - lead)
        assert case.model.factor != factor

        # The evaluator drops the band of that sample and restarts at the next one, so
        # restart the model's sweep again.
        case.model._restart_sweep()

        # check that K of band 0 at the factor before the step changes the report
        stale = copy.deepcopy(case.model)
        stale.factor = factor
        at = case.cursor + PERIOD
        for n in range(64):
            case.sample(0, 0, 0, at=at + n * PERIOD)
            stale.step(beat(SAMPLE, 0, 0, 0, tag=DUT_TAG))
        report = [e[2] for e in case.expected if e[1] == K_MARGIN][-1]
        report_stale = [payload for kind, payload in stale.results if kind == K_MARGIN][-1]
        print(f"form_restart: sample {lead} cycles before the restart, factor {factor} to "
              f"{case.model.factor}, margin {signed(report, 16)} at band {(report >> 16) & 63}, "
              f"{signed(report_stale, 16)} at band {(report_stale >> 16) & 63} with K of band 0 "
              f"at {factor}")
        assert (report >> 16) & 63 == 0 and report != report_stale
    case.read(STATUS, at=case.cursor + 800)
    case.save()


# Run 18: a reset that ends a remembered commit

def reset_commit():
    case = Case("reset_commit", 18)
    rng = case.rng
    case.command(CMD_FILLER, 1)
    paths = Paths(rng, SPEAKER_PATH, FEEDFORWARD_PATH)
    case.write(CONTROL, 0x8, at=8)
    write_coefficients(case, random_coefficients(rng), random_coefficients(rng),
                       at=case.cursor + 300)
    case.write(COMMAND_REG, COMMIT)
    case.read(STATUS, at=case.cursor + 800)

    # A send stalls on a full result queue, and a commit during that set is remembered.
    # The reset discards the queue, the stalled set and the remembered commit, so no beat
    # of either set is expected.
    case.command(CMD_SLOTS, 0, at=case.cursor + 100)
    first = len(case.expected)
    case.write(COMMAND_REG, SEND, at=case.cursor + 20)
    case.write(COMMAND_REG, COMMIT, at=case.cursor + 300)
    assert all(e[1] in (K_COEF, K_STATUS) for e in case.expected[first:])
    del case.expected[first:]
    length = 16
    start = case.command(CMD_RESET, length, at=case.cursor + 100)
    release = start + length
    case.model = Ancd(inst_tag=DUT_TAG)
    case.command(CMD_SLOTS, 1, at=start + 4)

    # After the sweep, a send command in the middle of the evaluator's sweep sends a set
    # that is no commit: the sweep goes on and ends at its 64th sample, whose margin and
    # fit reports come next. A commit carried over the reset would restart the sweep when
    # that set ends, and the reports would not come before the stimulus ends.
    case.write(SETTLE, 0, at=release + FIRST_CONSUMED + 8)
    case.write(COMMAND_REG, RELEASE)
    at = case.cursor + 100
    sends = (9, 30)
    for n in range(64):
        case.sample(*paths.next(), at=at)
        if n in sends:
            count = len(case.expected)
            case.write(COMMAND_REG, SEND, at=at + 100)
            assert [e[1] for e in case.expected[count:]] == [K_COEF] * 64 + [K_STATUS]
        at += PERIOD
    reports = [e for e in case.expected if e[1] in (K_MARGIN, K_FIT)]
    assert len(reports) == 2 and all(e[2] >> 31 & 1 for e in reports)
    case.read(STATUS, at=case.cursor + 700)
    assert case.expected[-1][2] >> 19 & 1
    print(f"reset_commit: reports {reports[0][2]:#010x} and {reports[1][2]:#010x} at the "
          f"64th sample after the reset, sends at samples {sends[0]} and {sends[1]}")
    case.save()


RUNS = {
    "workload": workload, "config": config, "identify": identify, "guard": guard,
    "overrun": overrun, "bands": bands, "reset": reset, "modes": modes,
    "coefset": coefset, "margin": margin, "power": power,
    "sweeps": sweeps, "pair_spacing": pair_spacing, "release_send": release_send,
    "cut_set": cut_set, "factor_wait": factor_wait, "form_restart": form_restart,
    "reset_commit": reset_commit,
}

if __name__ == "__main__":
    names = sys.argv[1:] or list(RUNS)
    for name in names:
        RUNS[name]()

# Reference model of ancd

import math
from operator import mul

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
UNITY = 65536


# Rounding and limits

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def usat(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def r18(x):
    value = (x + 32) >> 6
    if value > 131071:
        return 131071
    if value < -131072:
        return -131072
    return value


R18 = r18


def lzc(value):
    assert 0 <= value < 1 << 48
    return 48 - value.bit_length()


def recip(num, den):
    if den == 0:
        return 0
    return min(65535, (num << 16) // den)


def db(x):
    assert 0 < x < 1 << 48
    shift = lzc(x)
    exponent = 47 - shift
    mantissa = (x << shift) >> 32
    fraction = 0
    for _ in range(10):
        mantissa = (mantissa * mantissa) >> 15
        fraction <<= 1
        if mantissa >= 1 << 16:
            fraction |= 1
            mantissa >>= 1
    level = exponent * 1024 + fraction
    return (level * 49321 + (1 << 15)) >> 16


DB26 = db(1 << 26)


def dot48(xs, ys):
    # Every operand fits 18 signed bits, so each product is below 2^34 in
    # magnitude and 512 of them stay below 2^43. Saturating after every
    # addition therefore equals saturating the plain sum.
    assert len(xs) <= 512
    return sat(sum(map(mul, xs, ys)), 48)


# Twiddle table

TWIDDLE = [math.floor(65536 * math.cos(2 * math.pi * m / 256) + 0.5) for m in range(65)]


def cos_t(index):
    quadrant = index >> 6
    m = index & 63
    if quadrant == 0:
        return TWIDDLE[m]
    if quadrant == 1:
        return -TWIDDLE[64 - m]
    if quadrant == 2:
        return -TWIDDLE[m]
    return TWIDDLE[64 - m]


def sin_t(index):
    return cos_t((index - 64) % 256)


# Rows of 512 twiddles for each band, one entry per delay
COS_ROWS = [[cos_t((2 * k + 1) * d % 256) for d in range(512)] for k in range(64)]
SIN_ROWS = [[sin_t((2 * k + 1) * d % 256) for d in range(512)] for k in range(64)]


def band_transform(values18, band):
    count = len(values18)
    real = dot48(values18, COS_ROWS[band][:count])
    imag = sat(-dot48(values18, SIN_ROWS[band][:count]), 48)
    return real, imag


# Morph between coefficient sets

def morph(factor, coef_a, coef_b):
    if factor <= 0:
        return coef_a
    if factor >= UNITY:
        return coef_b
    step = sat(rnd(coef_b - coef_a, 7), 18)
    return sat(coef_a + rnd(factor * step, 9), 24)


# Band results

def margin_of(loop_re, loop_im):
    if loop_re <= -(1 << 26):
        return -32768
    xr = sat(rnd(loop_re + (1 << 26), 13), 18)
    xi = sat(rnd(loop_im, 13), 18)
    magnitude = xr * xr + xi * xi
    if magnitude == 0:
        return -32768
    return sat(db(magnitude) - DB26, 16)


def level_of(path_re, path_im):
    magnitude = path_re * path_re + path_im * path_im
    if magnitude == 0:
        return -32768
    return db(magnitude) - DB26


def coherence(s_ff, s_ee, s_re, s_im):
    largest = max(s_ff, s_ee)
    if largest == 0:
        return 0
    shift = lzc(largest)
    ff = usat(rnd(s_ff << shift, 32), 16)
    ee = usat(rnd(s_ee << shift, 32), 16)
    re = sat(rnd(s_re << shift, 32), 17)
    im = sat(rnd(s_im << shift, 32), 17)
    return recip(re * re + im * im, ff * ee)


# Sample beat

def beat(type, s0=0, s1=0, s2=0, tag=0, valid=1):
    return ((valid & 1) << 77) | ((type & 7) << 74) | ((tag & 3) << 72) \
        | ((s2 & MASK24) << 48) | ((s1 & MASK24) << 24) | (s0 & MASK24)


def unpack(word):
    return {
        "s0": signed(word, 24),
        "s1": signed(word >> 24, 24),
        "s2": signed(word >> 48, 24),
        "tag": (word >> 72) & 3,
        "type": (word >> 74) & 7,
        "valid": (word >> 77) & 1,
    }


# Configuration registers: address, width, reset value

REGISTERS = {
    "CONTROL": (0x800, 4, 0x9),
    "MU": (0x801, 17, 0),
    "DELTA": (0x802, 32, 0x10000),
    "CLIP": (0x803, 17, 0x1FFFF),
    "GUARD_SHIFT": (0x804, 4, 6),
    "GUARD_RATIO": (0x805, 2, 1),
    "GUARD_COUNT": (0x806, 16, 0),
    "SETTLE": (0x807, 16, 1024),
    "BETA": (0x808, 4, 4),
    "WIND_BANDS": (0x809, 3, 3),
    "WIND_COH_THR": (0x80A, 16, 0x8000),
    "WIND_PWR_THR": (0x80B, 32, 0),
    "FIT_BANDS": (0x80C, 3, 3),
    "FIT_REF": (0x80D, 16, 0),
    "MARGIN_THR": (0x80E, 16, 1536),
    "FIT_THR": (0x80F, 16, 0x8000),
    "RATE": (0x810, 17, 64),
    "SAFE_TARGET": (0x811, 17, 0),
}

ADDRESS = {name: entry[0] for name, entry in REGISTERS.items()}
ADDRESS.update({
    "COMMAND": 0x820,
    "SAMPLE_OVERRUNS": 0x840,
    "BAND_DROPS": 0x841,
    "BAND_MISMATCHES": 0x842,
    "READ_DROPS": 0x843,
    "RESULT_DROPS": 0x844,
    "RESERVED_BEATS": 0x845,
    "BUSY_MAX": 0x846,
    "STATUS": 0x847,
    "POWER_LO": 0x848,
    "POWER_HI": 0x849,
    "GUARD_STATE": 0x84A,
})
WIDTH = {entry[0]: entry[1] for entry in REGISTERS.values()}
COUNTERS = ["SAMPLE_OVERRUNS", "BAND_DROPS", "BAND_MISMATCHES", "READ_DROPS",
            "RESULT_DROPS", "RESERVED_BEATS", "BUSY_MAX"]

COMMAND_RELEASE = 1
COMMAND_COMMIT = 2
COMMAND_SEND = 4
COMMAND_CLEAR = 8

KIND_STATUS = 0
KIND_MARGIN = 1
KIND_FIT = 2
KIND_WIND = 3
KIND_COEF = 4
KIND_READ = 5
KIND_RESIDUAL = 6
KIND_COHERENCE = 7


class Ancd:
    def __init__(self, inst_tag=0):
        self.inst_tag = inst_tag
        self.results = []

        # memories after the sweep
        self.taps = [0] * 1024
        self.spec = [0] * 256
        self.coef_a = [0] * 64
        self.coef_b = [0] * 64
        self.history_u = [0] * 512
        self.history_f = [0] * 512
        self.history_u18 = [0] * 512
        self.history_f18 = [0] * 512

        # configuration and counters
        self.registers = {address: reset & ((1 << width) - 1)
                          for address, width, reset in REGISTERS.values()}
        self.counters = {name: 0 for name in COUNTERS}

        # identifier
        self.position = 0
        self.power = 0
        self.guard_residual = 0
        self.guard_error = 0
        self.guard_counter = 0
        self.frozen = False
        self.settle = self.reg("SETTLE")

        # band statistics
        self.held_real = None
        self.coherence_sum = 0
        self.power_sum = 0
        self.wind_flag = False

        # scheduler
        self.factor = 0
        self.load_pending = False
        self.results_valid = False
        self.latest_margin = 0
        self.latest_fit = 0

        # evaluator
        self._restart_sweep()

    # Register access

    def reg(self, name):
        return self.registers[REGISTERS[name][0]]

    def reg_signed(self, name):
        address, width, _ = REGISTERS[name]
        return signed(self.registers[address], width)

    def reg_factor(self, name):
        return min(self.reg(name), UNITY)

    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 65535)

    # Beat entry

    def step(self, word):
        fields = unpack(word)
        if not fields["valid"] or fields["tag"] != self.inst_tag:
            return
        kind = fields["type"]
        s0, s1, s2 = fields["s0"], fields["s1"], fields["s2"]
        if kind == 0:
            self._sample(s0, s1, s2)
        elif kind == 1:
            self._band_real(s0, s1, s2 & 63)
        elif kind == 2:
            self._band_imag(s0, s1, s2 & 63)
        elif kind == 3:
            self._write(s0 & 0xFFF, ((s2 & MASK24) << 24) | (s1 & MASK24))
        elif kind == 4:
            self.results.append((KIND_READ, self.read(s0 & 0xFFF)))
        else:
            self._count("RESERVED_BEATS")

    # Configuration

    def read(self, address):
        address &= 0xFFF
        if address < 0x040:
            return self.coef_a[address] & MASK32
        if address < 0x080:
            return self.coef_b[address - 0x040] & MASK32
        if 0x100 <= address < 0x200:
            return self.spec[address - 0x100] & MASK32
        if 0x200 <= address < 0x300:
            return (self.spec[address - 0x200] >> 32) & MASK32
        if 0x400 <= address < 0x800:
            return self.taps[address - 0x400] & MASK32
        if address in self.registers:
            return self.registers[address]
        for name in COUNTERS:
            if address == ADDRESS[name]:
                return self.counters[name]
        if address == ADDRESS["STATUS"]:
            return self.status()
        if address == ADDRESS["POWER_LO"]:
            return self.power & MASK32
        if address == ADDRESS["POWER_HI"]:
            return (self.power >> 32) & 0xFFFF
        if address == ADDRESS["GUARD_STATE"]:
            return self.guard_counter
        return 0

    def status(self):
        return self.factor | (self.frozen << 17) | (self.wind_flag << 18) \
            | (self.results_valid << 19) | (self.load_pending << 20)

    def _write(self, address, data):
        if address < 0x040:
            self.coef_a[address] = signed(data, 24)
            self.coef_b[address] = signed(data >> 24, 24)
            self.load_pending = True
        elif address in self.registers:
            self.registers[address] = data & ((1 << WIDTH[address]) - 1)
        elif address == ADDRESS["COMMAND"]:
            self._command(data)

    def _command(self, data):
        if data & COMMAND_RELEASE:
            self._release()

        # commit and send in one write give one set
        if data & (COMMAND_COMMIT | COMMAND_SEND):
            self.results.extend(self._coefficient_set())

        # the committed set still shows load pending in its status beat
        if data & COMMAND_COMMIT:
            self.load_pending = False
            self._restart_sweep()

        if data & COMMAND_CLEAR:
            for name in COUNTERS:
                self.counters[name] = 0

    def _release(self):
        self.taps[:] = [0] * 1024
        self.guard_residual = 0
        self.guard_error = 0
        self.guard_counter = 0
        self.frozen = False
        self.settle = self.reg("SETTLE")
        self.results_valid = False

    # Scheduler

    def _coefficient_set(self):
        beats = []
        for index in range(64):
            value = morph(self.factor, self.coef_a[index], self.coef_b[index])
            beats.append((KIND_COEF, (value & MASK24) | (index << 24)))
        beats.append((KIND_STATUS, self.status()))
        return beats

    def _target(self):
        if not self.results_valid:
            return self.reg_factor("SAFE_TARGET")
        if self.wind_flag:
            return 0
        if self.latest_margin < self.reg_signed("MARGIN_THR"):
            return 0
        if self.latest_fit < self.reg_signed("FIT_THR"):
            return 0
        return UNITY

    def _schedule(self):
        if self.load_pending or not self.reg("CONTROL") & 8:
            return []
        target = self._target()
        rate = self.reg_factor("RATE")
        previous = self.factor
        if self.factor < target:
            self.factor = min(target, self.factor + rate)
        else:
            self.factor = max(target, self.factor - rate)
        if self.factor == previous:
            return []
        return self._coefficient_set()

    # Time sample

    def _sample(self, u, f, e):
        settling = self.settle != 0
        self.settle = max(0, self.settle - 1)
        evaluating = not self.load_pending

        # form K at the factor of the previous sample
        if evaluating:
            if self.band == 0:
                self.fit_bands = min(self.reg("FIT_BANDS"), 5)
                self.fit_ref = self.reg_signed("FIT_REF")
            coefficients = [r18(morph(self.factor, a, b))
                            for a, b in zip(self.coef_a, self.coef_b)]
            k_re, k_im = band_transform(coefficients, self.band)

        sent = self._schedule()

        # take S from the taps before their update
        taps18 = [r18(w) for w in self.taps]
        if evaluating:
            s_re, s_im = band_transform(taps18[:512], self.band)

        residual, updated = self._identify(u, f, e, taps18)
        if self.reg("CONTROL") & 2:
            payload = (residual & MASK24) | (self.frozen << 24) | (updated << 25)
            self.results.append((KIND_RESIDUAL, payload))

        if evaluating:
            self._evaluate(k_re, k_im, s_re, s_im, settling or self.frozen)

        self.results.extend(sent)

    # Identifier

    def _identify(self, u, f, e, taps18):
        mu = self.reg_factor("MU")
        delta = self.reg("DELTA")
        clip = self.reg("CLIP")
        guard_shift = self.reg("GUARD_SHIFT")
        guard_ratio = self.reg("GUARD_RATIO")
        guard_count = self.reg("GUARD_COUNT")
        adapt = bool(self.reg("CONTROL") & 1)

        # replace the oldest sample and update the window power
        p = self.position
        u18 = r18(u)
        f18 = r18(f)
        u_old = self.history_u18[p]
        f_old = self.history_f18[p]
        self.power += u18 * u18 + f18 * f18 - u_old * u_old - f_old * f_old
        self.history_u[p] = u
        self.history_f[p] = f
        self.history_u18[p] = u18
        self.history_f18[p] = f18
        self.position = (p + 1) % 512

        # window by delay, newest first
        hu = self.history_u18
        hf = self.history_f18
        window = hu[p::-1] + hu[:p:-1] + hf[p::-1] + hf[:p:-1]

        # filter pass in four lanes
        lanes = [dot48(taps18[256 * lane:256 * lane + 256], window[256 * lane:256 * lane + 256])
                 for lane in range(4)]
        y = sat(sat(sat(lanes[0] + lanes[1], 48) + lanes[2], 48) + lanes[3], 48)
        estimate = sat(rnd(y, 11), 24)
        residual = sat(e - estimate, 24)

        # step from the normalized power
        regularized = max(1, sat(self.power + delta * 256, 48))
        shift = lzc(regularized)
        inverse = recip(1 << 47, regularized << shift)
        rr = r18(residual)
        scaled = sat(rnd(rr * inverse, 16), 18)
        stepped = sat(rnd(scaled * mu, 16), 18)
        if shift >= 7:
            gain = sat(stepped << (shift - 7), 18)
        else:
            gain = sat(rnd(stepped, 7 - shift), 18)

        # stability guard
        if not self.frozen:
            ee = r18(e)
            self.guard_residual += (rr * rr - self.guard_residual) >> guard_shift
            self.guard_error += (ee * ee - self.guard_error) >> guard_shift
            if self.guard_residual > self.guard_error << guard_ratio:
                self.guard_counter = min(self.guard_counter + 1, 65535)
            else:
                self.guard_counter = 0
            if guard_count != 0 and self.guard_counter >= guard_count:
                self.frozen = True
                self.results_valid = False

        # update pass
        updated = adapt and not self.frozen
        if updated and gain != 0:
            half = 1 << 16
            for index, x in enumerate(window):
                if x:
                    increment = (gain * x + half) >> 17
                    if increment > clip:
                        increment = clip
                    elif increment < -clip:
                        increment = -clip
                    self.taps[index] = sat(self.taps[index] + increment, 24)
        return residual, updated

    # Evaluator

    def _restart_sweep(self):
        self.band = 0
        self.sweep_bad = False
        self.lowest_margin = None
        self.lowest_band = 0
        self.level_sum = 0

    def _evaluate(self, k_re, k_im, s_re, s_im, bad):
        kr = sat(rnd(k_re, 20), 18)
        ki = sat(rnd(k_im, 20), 18)
        sr = sat(rnd(s_re, 20), 18)
        si = sat(rnd(s_im, 20), 18)
        loop_re = sr * kr - si * ki
        loop_im = sr * ki + si * kr
        margin = margin_of(loop_re, loop_im)
        level = level_of(sr, si)

        # sweep bookkeeping
        self.sweep_bad = self.sweep_bad or bad
        if self.lowest_margin is None or margin < self.lowest_margin:
            self.lowest_margin = margin
            self.lowest_band = self.band
        if self.band < 1 << self.fit_bands:
            self.level_sum += level
        if self.band < 63:
            self.band += 1
            return

        # reports at the end of the sweep
        valid = not self.sweep_bad
        fit = sat((self.level_sum >> self.fit_bands) - self.fit_ref, 16)
        margin_payload = (self.lowest_margin & 0xFFFF) | (self.lowest_band << 16) | (valid << 31)
        self.results.append((KIND_MARGIN, margin_payload))
        self.results.append((KIND_FIT, (fit & 0xFFFF) | (valid << 31)))
        self.latest_margin = self.lowest_margin
        self.latest_fit = fit
        if valid:
            self.results_valid = True
        self._restart_sweep()

    # Band statistics

    def _band_real(self, f_re, e_re, band):
        if self.held_real is not None:
            self._count("BAND_MISMATCHES")
        self.held_real = (band, f_re, e_re)

    def _band_imag(self, f_im, e_im, band):
        if self.held_real is None or self.held_real[0] != band:
            self._count("BAND_MISMATCHES")
            return
        _, f_re, e_re = self.held_real
        self.held_real = None
        self._band_pair(band, f_re, f_im, e_re, e_im)

    def _band_pair(self, band, f_re, f_im, e_re, e_im):
        beta = self.reg("BETA")
        wind_bands = min(self.reg("WIND_BANDS"), 5)

        # smooth the four spectra
        fr, fi, er, ei = r18(f_re), r18(f_im), r18(e_re), r18(e_im)
        products = [fr * fr + fi * fi, er * er + ei * ei, fr * er + fi * ei, fi * er - fr * ei]
        for offset, x in enumerate(products):
            old = self.spec[4 * band + offset]
            self.spec[4 * band + offset] = sat(old + ((x - old) >> beta), 48)
        s_ff, s_ee, s_re, s_im = self.spec[4 * band:4 * band + 4]

        value = coherence(s_ff, s_ee, s_re, s_im)
        if self.reg("CONTROL") & 4:
            self.results.append((KIND_COHERENCE, value | (band << 16)))

        # wind sums and decision
        last = (1 << wind_bands) - 1
        if band == 0:
            self.coherence_sum = value
            self.power_sum = s_ff
        elif band <= last:
            self.coherence_sum += value
            self.power_sum = sat(self.power_sum + s_ff, 48)
        if band == last:
            mean = min(65535, self.coherence_sum >> wind_bands)
            self.wind_flag = mean < self.reg("WIND_COH_THR") \
                and (self.power_sum >> 16) > self.reg("WIND_PWR_THR")
            self.results.append((KIND_WIND, mean | (self.wind_flag << 16)))

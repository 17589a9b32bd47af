# Self-checks of the reference model

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.ancd_model import (  # noqa: E402
    ADDRESS, DB26, Ancd, R18, band_transform, beat, cos_t, db, lzc, margin_of,
    morph, recip, rnd, sat, signed, sin_t, TWIDDLE,
)

TAG = 2


def write(model, address, data):
    if isinstance(address, str):
        address = ADDRESS[address]
    model.step(beat(3, address, data & 0xFFFFFF, (data >> 24) & 0xFFFFFF, tag=TAG))


def sample(model, u, f, e):
    model.step(beat(0, u, f, e, tag=TAG))


def kinds(model, kind):
    return [payload for result_kind, payload in model.results if result_kind == kind]


def window_power(model):
    return sum(R18(x) ** 2 for x in model.history_u + model.history_f)


# Arithmetic

def test_log():
    assert db(1 << 26) == DB26 == 20037
    assert db(1) == 0
    rng = random.Random(3)
    values = sorted(rng.randrange(1, 1 << 48) for _ in range(2000))
    results = [db(x) for x in values]
    assert results == sorted(results)
    for x, result in zip(values, results):
        assert abs(result - 2560 * math.log10(x)) <= 2, x
    print("db checked on", len(values), "values")


def test_recip_edges():
    assert recip(5, 0) == 0
    assert recip(0, 7) == 0
    assert recip(1, 1) == 65535
    assert recip(1, 2) == 32768
    assert recip(1, 3) == 21845
    assert recip(2 ** 47, 2 ** 47) == 65535
    assert recip(2 ** 47, 2 ** 48 - 1) == 32768
    assert recip(2 ** 48 - 1, 1) == 65535


def test_rounding():
    assert rnd(-3, 1) == -1
    assert rnd(3, 1) == 2
    assert rnd(5, 0) == 5
    assert R18(31) == 0 and R18(32) == 1 and R18(-32) == 0 and R18(-33) == -1
    assert R18(2 ** 23 - 1) == 131071
    assert R18(-2 ** 23) == -131072
    assert lzc(0) == 48 and lzc(1) == 47 and lzc(2 ** 47) == 0
    assert sat(1 << 60, 48) == 2 ** 47 - 1


def test_twiddle():
    assert TWIDDLE[0] == 65536 and TWIDDLE[64] == 0 and TWIDDLE[32] == 46341
    assert cos_t(0) == 65536 and cos_t(128) == -65536
    assert sin_t(64) == 65536 and sin_t(192) == -65536 and sin_t(0) == 0
    for index in range(256):
        angle = 2 * math.pi * index / 256
        assert abs(cos_t(index) - 65536 * math.cos(angle)) <= 0.5
        assert abs(sin_t(index) - 65536 * math.sin(angle)) <= 0.5


def test_beat_fields():
    word = beat(3, -1, 2, -3, tag=2)
    assert word >> 77 == 1
    assert (word >> 74) & 7 == 3
    assert (word >> 72) & 3 == 2
    assert word & 0xFFFFFF == 0xFFFFFF
    assert signed(word >> 48, 24) == -3
    assert beat(0, valid=0) >> 77 == 0


# Configuration

def test_reset_values_and_widths():
    model = Ancd(inst_tag=TAG)
    assert model.read(ADDRESS["CONTROL"]) == 0x9
    assert model.read(ADDRESS["SETTLE"]) == 1024
    assert model.read(ADDRESS["FIT_THR"]) == 0x8000
    assert model.read(ADDRESS["MARGIN_THR"]) == 1536
    assert model.read(ADDRESS["STATUS"]) == 0
    assert model.read(0x300) == 0
    write(model, "CONTROL", (1 << 48) - 1)
    write(model, "DELTA", 0xABCDEF123456)
    assert model.read(ADDRESS["CONTROL"]) == 0xF
    assert model.read(ADDRESS["DELTA"]) == 0xEF123456

    # read beat and beats for other tags
    model.step(beat(4, ADDRESS["DELTA"], tag=TAG))
    model.step(beat(4, ADDRESS["DELTA"], tag=TAG ^ 1))
    model.step(beat(6, tag=TAG))
    assert model.results == [(5, 0xEF123456)]
    assert model.read(ADDRESS["RESERVED_BEATS"]) == 1
    write(model, "COMMAND", 8)
    assert model.read(ADDRESS["RESERVED_BEATS"]) == 0


# Identifier

def literal_sample(taps, history_u, history_f, position, registers, power, u, f, e):
    # Per-lane loops over the history words, saturating after every addition.
    history_u[position] = u
    history_f[position] = f
    accumulators = [0, 0, 0, 0]
    for j in range(256):
        x_low = (position - j) % 512
        x_high = (position - 256 - j) % 512
        accumulators[0] = sat(accumulators[0] + R18(taps[j]) * R18(history_u[x_low]), 48)
        accumulators[1] = sat(accumulators[1] + R18(taps[256 + j]) * R18(history_u[x_high]), 48)
        accumulators[2] = sat(accumulators[2] + R18(taps[512 + j]) * R18(history_f[x_low]), 48)
        accumulators[3] = sat(accumulators[3] + R18(taps[768 + j]) * R18(history_f[x_high]), 48)
    y = sat(sat(sat(accumulators[0] + accumulators[1], 48) + accumulators[2], 48) + accumulators[3], 48)
    residual = sat(e - sat(rnd(y, 11), 24), 24)

    regularized = max(1, sat(power + registers["DELTA"] * 256, 48))
    shift = lzc(regularized)
    inverse = recip(2 ** 47, regularized << shift)
    a = sat(rnd(R18(residual) * inverse, 16), 18)
    b = sat(rnd(a * registers["MU"], 16), 18)
    gain = sat(b << (shift - 7), 18) if shift >= 7 else sat(rnd(b, 7 - shift), 18)
    for delay in range(512):
        for path, history in ((0, history_u), (512, history_f)):
            x = R18(history[(position - delay) % 512])
            increment = min(max(rnd(gain * x, 17), -registers["CLIP"]), registers["CLIP"])
            taps[path + delay] = sat(taps[path + delay] + increment, 24)
    return residual


def test_identifier_matches_literal_loops():
    model = Ancd(inst_tag=TAG)
    registers = {"MU": 40000, "DELTA": 77, "CLIP": 3000}
    for name, value in registers.items():
        write(model, name, value)
    write(model, "CONTROL", 0x3)
    rng = random.Random(11)
    for index in range(1024):
        model.taps[index] = rng.randrange(-2 ** 23, 2 ** 23) >> rng.randrange(0, 12)
    taps = list(model.taps)
    history_u = [0] * 512
    history_f = [0] * 512
    for n in range(600):
        u = rng.randrange(-2 ** 23, 2 ** 23)
        f = rng.randrange(-2 ** 23, 2 ** 23) >> 3
        e = rng.randrange(-2 ** 23, 2 ** 23)
        position = model.position
        power = window_power(model) - R18(history_u[position]) ** 2 - R18(history_f[position]) ** 2
        power += R18(u) ** 2 + R18(f) ** 2
        sample(model, u, f, e)
        if n < 4 or n > 595:
            expected = literal_sample(taps, history_u, history_f, position, registers, power, u, f, e)
            assert signed(kinds(model, 6)[-1], 24) == expected
            assert model.taps == taps
        else:
            history_u[position] = u
            history_f[position] = f
            taps = list(model.taps)
        assert model.power == power
    print("literal loops agree on 10 samples")


def test_power_kept_by_release():
    model = Ancd(inst_tag=TAG)
    write(model, "MU", 65536)
    write(model, "GUARD_RATIO", 0)
    write(model, "GUARD_COUNT", 16)
    write(model, "CONTROL", 0xB)
    rng = random.Random(7)

    # converge on one path, then invert it to drive the guard
    frozen_at = None
    for n in range(900):
        u = rng.randrange(-2 ** 21, 2 ** 21)
        f = rng.randrange(-2 ** 19, 2 ** 19)
        e = u // 2 if n < 500 else -u // 2
        sample(model, u, f, e)
        if model.frozen and frozen_at is None:
            frozen_at = n
            taps_at_freeze = list(model.taps)
    assert frozen_at is not None and frozen_at > 500
    assert model.taps == taps_at_freeze
    assert not model.results_valid
    last = kinds(model, 6)[-1]
    assert (last >> 24) & 3 == 1
    print("frozen at sample", frozen_at)

    power = model.power
    assert power == window_power(model)
    write(model, "COMMAND", 1)
    assert not model.frozen
    assert model.taps == [0] * 1024
    assert model.power == power
    assert model.read(ADDRESS["GUARD_STATE"]) == 0
    assert model.settle == 1024

    for n in range(200):
        sample(model, rng.randrange(-2 ** 21, 2 ** 21), rng.randrange(-2 ** 19, 2 ** 19), 0)
        assert model.power == window_power(model)
    assert not model.frozen
    assert model.read(ADDRESS["POWER_LO"]) | model.read(ADDRESS["POWER_HI"]) << 32 == model.power


def test_nlms_converges():
    model = Ancd(inst_tag=TAG)
    write(model, "MU", 32768)
    write(model, "CONTROL", 0x3)
    speaker_path = {2: 0.4, 3: -0.25, 5: 0.1}
    feedforward_path = {1: 0.3, 4: 0.15}
    target = [0] * 1024
    for delay, value in speaker_path.items():
        target[delay] = int(value * 2 ** 23)
    for delay, value in feedforward_path.items():
        target[512 + delay] = int(value * 2 ** 23)

    def misalignment():
        return sum((w - t) ** 2 for w, t in zip(model.taps, target)) / sum(t * t for t in target)

    rng = random.Random(5)
    recent_u = [0] * 8
    recent_f = [0] * 8
    checkpoints = []
    for n in range(2000):
        u = rng.randrange(-2 ** 20, 2 ** 20)
        f = rng.randrange(-2 ** 20, 2 ** 20)
        recent_u = [u] + recent_u[:-1]
        recent_f = [f] + recent_f[:-1]
        e = (sum(target[d] * recent_u[d] for d in speaker_path)
             + sum(target[512 + d] * recent_f[d] for d in feedforward_path)) >> 23
        sample(model, u, f, e)
        if n % 500 == 499:
            checkpoints.append(misalignment())
            print("sample", n + 1, "misalignment", round(checkpoints[-1], 3))
    residuals = [signed(payload, 24) for payload in kinds(model, 6)]
    first = sum(r * r for r in residuals[:200])
    final = sum(r * r for r in residuals[-200:])
    assert checkpoints == sorted(checkpoints, reverse=True)
    assert checkpoints[-1] < 0.35
    assert final < 0.35 * first
    assert not model.frozen


# Scheduler

def test_morph_ends():
    rng = random.Random(9)
    coef_a = [rng.randrange(-2 ** 23, 2 ** 23) for _ in range(64)]
    coef_b = [rng.randrange(-2 ** 23, 2 ** 23) for _ in range(64)]
    coef_a[0], coef_b[0] = -2 ** 23, 2 ** 23 - 1
    coef_a[1], coef_b[1] = 2 ** 23 - 1, -2 ** 23
    assert morph(65535, -2 ** 23, 2 ** 23 - 1) != 2 ** 23 - 1

    model = Ancd(inst_tag=TAG)
    write(model, "SAFE_TARGET", 65536)
    write(model, "RATE", 70000)
    for index in range(64):
        write(model, index, (coef_a[index] & 0xFFFFFF) | (coef_b[index] & 0xFFFFFF) << 24)
    assert model.load_pending and model.read(ADDRESS["STATUS"]) >> 20 == 1
    assert model.read(0x040 + 1) == coef_b[1] & 0xFFFFFFFF

    # held while the load is pending
    for _ in range(3):
        sample(model, 1000, -1000, 0)
    assert model.factor == 0 and kinds(model, 4) == []

    # commit sends set A at factor 0
    write(model, "COMMAND", 2)
    assert not model.load_pending and model.band == 0
    sent = kinds(model, 4)
    assert [signed(p, 24) for p in sent] == coef_a
    assert [p >> 24 for p in sent] == list(range(64))
    assert kinds(model, 0) == [1 << 20]
    assert model.read(ADDRESS["STATUS"]) == 0

    # next sample moves to SAFE_TARGET and sends set B
    sample(model, 1000, -1000, 0)
    assert model.factor == 65536
    assert [signed(p, 24) for p in kinds(model, 4)[64:]] == coef_b
    assert kinds(model, 0)[-1] & 0x1FFFF == 65536

    # an intermediate factor follows the formula
    write(model, "SAFE_TARGET", 1000)
    sample(model, 1000, -1000, 0)
    expected = [sat(a + rnd(1000 * sat(rnd(b - a, 7), 18), 9), 24) for a, b in zip(coef_a, coef_b)]
    assert [signed(p, 24) for p in kinds(model, 4)[128:]] == expected
    print("sets A, B and factor 1000 checked")


# Evaluator

def sweep(model, count=64):
    for _ in range(count):
        sample(model, 0, 0, 0)


def test_settle_and_validity():
    model = Ancd(inst_tag=TAG)
    write(model, "SETTLE", 64)
    write(model, "SAFE_TARGET", 20000)
    write(model, "RATE", 300)
    write(model, "MARGIN_THR", -32768)
    write(model, "CONTROL", 0x8)
    write(model, "COMMAND", 1)
    model.taps[0] = 2 ** 22

    sweep(model)
    assert kinds(model, 1)[-1] >> 31 == 0
    assert not model.results_valid
    assert model.factor == 64 * 300
    sweep(model)
    assert kinds(model, 1)[-1] >> 31 == 1 and kinds(model, 2)[-1] >> 31 == 1
    assert model.results_valid

    # valid results with the thresholds met aim at set B
    sample(model, 0, 0, 0)
    assert model.factor == 20000 + 300

    # the fit is the mean level of bands 0 to 7 less FIT_REF
    level = db(4096 ** 2) - DB26
    assert signed(kinds(model, 2)[-1], 16) == level

    # equal margins report the lowest band
    assert kinds(model, 1)[-1] & 0x3FFFFF == 0

    # one more settling sample spoils the second sweep
    write(model, "SETTLE", 65)
    write(model, "COMMAND", 3)
    model.taps[0] = 2 ** 22
    validity = []
    for _ in range(3):
        sweep(model)
        validity.append(kinds(model, 1)[-1] >> 31)
    assert validity == [0, 0, 1]
    assert model.results_valid

    # a freeze clears the valid results at once
    write(model, "GUARD_RATIO", 0)
    write(model, "GUARD_COUNT", 1)
    sample(model, 2 ** 20, 0, 0)
    assert model.frozen and not model.results_valid
    assert (model.read(ADDRESS["STATUS"]) >> 17) & 7 == 1


def test_resonance_margin():
    model = Ancd(inst_tag=TAG)
    write(model, "SETTLE", 0)
    write(model, "CONTROL", 0)
    write(model, 0, (-2 ** 23) & 0xFFFFFF)
    write(model, "COMMAND", 3)

    # narrow resonance of the speaker path at band 20 against K = -1
    band = 20
    omega = math.pi * (2 * band + 1) / 128
    for delay in range(512):
        model.taps[delay] = round(0.08 * 2 ** 23 * 0.97 ** delay * math.cos(omega * delay))
    response = [sum(model.taps[d] / 2 ** 23 * math.cos(math.pi * (2 * k + 1) * d / 128) for d in range(512))
                for k in range(64)]
    assert response[band] > 1.05
    assert max(response[:band] + response[band + 1:]) < 0.95

    sweep(model)
    margin = kinds(model, 1)[-1]
    assert signed(margin, 16) == -32768
    assert (margin >> 16) & 63 == band
    assert margin >> 31 == 1

    # every other band keeps a finite margin
    path = [R18(w) for w in model.taps[:512]]
    for k in range(64):
        s_re, s_im = band_transform(path, k)
        sr, si = sat(rnd(s_re, 20), 18), sat(rnd(s_im, 20), 18)
        loop_re, loop_im = -8192 * sr, -8192 * si
        assert (margin_of(loop_re, loop_im) == -32768) == (k == band)

    assert margin_of(-2 ** 26, 2 ** 40) == -32768
    assert margin_of(-2 ** 26 + 2 ** 13, 0) == -DB26
    assert margin_of(0, 0) == 0


def test_k_uses_previous_factor():
    model = Ancd(inst_tag=TAG)
    write(model, "SAFE_TARGET", 65536)
    write(model, "RATE", 512)
    write(model, "CONTROL", 0x8)
    write(model, 0, ((-2 ** 23) & 0xFFFFFF) << 24)
    write(model, "COMMAND", 2)
    model.taps[0] = 2 ** 23 - 1

    # the margin falls as the factor rises, so band 63 is the lowest
    sweep(model)
    assert model.factor == 64 * 512
    coefficients = [R18(morph(63 * 512, 0, -2 ** 23))] + [0] * 63
    k_re, k_im = band_transform(coefficients, 63)
    s_re, s_im = band_transform([R18(2 ** 23 - 1)], 63)
    kr, ki = sat(rnd(k_re, 20), 18), sat(rnd(k_im, 20), 18)
    sr, si = sat(rnd(s_re, 20), 18), sat(rnd(s_im, 20), 18)
    expected = margin_of(sr * kr - si * ki, sr * ki + si * kr)
    margin = kinds(model, 1)[-1]
    assert (margin >> 16) & 63 == 63
    assert signed(margin, 16) == expected
    print("margin at band 63", expected / 256, "dB")


# Band statistics

def test_band_statistics():
    model = Ancd(inst_tag=TAG)
    write(model, "CONTROL", 0x4)
    rng = random.Random(13)

    # coherent bands: E is a fixed complex multiple of F
    for frame in range(40):
        for band in range(8):
            f_re = rng.randrange(-2 ** 22, 2 ** 22)
            f_im = rng.randrange(-2 ** 22, 2 ** 22)
            e_re = (f_re * 3 - f_im * 2) // 4
            e_im = (f_re * 2 + f_im * 3) // 4
            model.step(beat(1, f_re, e_re, band, tag=TAG))
            model.step(beat(2, f_im, e_im, band, tag=TAG))
    coherences = kinds(model, 7)[-8:]
    assert all(c & 0xFFFF > 65000 for c in coherences)
    assert [c >> 16 for c in coherences] == list(range(8))
    assert kinds(model, 3)[-1] >> 16 == 0 and not model.wind_flag

    # independent microphones flag wind
    for frame in range(40):
        for band in range(8):
            values = [rng.randrange(-2 ** 22, 2 ** 22) for _ in range(4)]
            model.step(beat(1, values[0], values[1], band, tag=TAG))
            model.step(beat(2, values[2], values[3], band, tag=TAG))
    assert kinds(model, 3)[-1] & 0xFFFF < 0x4000
    assert model.wind_flag and model.read(ADDRESS["STATUS"]) >> 18 & 1

    # pairing rules
    model.step(beat(2, 1, 1, 5, tag=TAG))
    model.step(beat(1, 1, 1, 5, tag=TAG))
    model.step(beat(1, 1, 1, 6, tag=TAG))
    model.step(beat(2, 1, 1, 5, tag=TAG))
    assert model.read(ADDRESS["BAND_MISMATCHES"]) == 3
    spec_before = list(model.spec)
    model.step(beat(2, 1, 1, 6, tag=TAG))
    assert model.spec[24:28] != spec_before[24:28]

    for word in range(256):
        value = model.read(0x100 + word) | model.read(0x200 + word) << 32
        assert signed(value, 64) == model.spec[word]


def test_band_smoothing():
    model = Ancd(inst_tag=TAG)
    write(model, "BETA", 3)
    pairs = [(1000000, -2000000, 3000000, 500000), (-640, 4000000, -8388608, 8388607)]
    expected = [0, 0, 0, 0]
    for f_re, f_im, e_re, e_im in pairs:
        model.step(beat(1, f_re, e_re, 9, tag=TAG))
        model.step(beat(2, f_im, e_im, 9, tag=TAG))
        fr, fi, er, ei = R18(f_re), R18(f_im), R18(e_re), R18(e_im)
        products = [fr * fr + fi * fi, er * er + ei * ei, fr * er + fi * ei, fi * er - fr * ei]
        expected = [s + (x - s) // 8 for s, x in zip(expected, products)]
        assert model.spec[36:40] == expected
    assert model.spec[:36] == [0] * 36

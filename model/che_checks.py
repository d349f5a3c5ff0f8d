# Reference model self-checks

import math
import random

import numpy as np

import che_model as model
from che_model import SUBCARRIERS, PASSES, bitrev6

FULL_SCALE = 2048 * math.sqrt(2)
STEP_ERROR = 0.5 * math.sqrt(2)
TWIDDLE_ERROR = 1 / 2048


class CheckFailed(Exception):
    pass


def report(name, passed, detail):
    print(f"  {'ok  ' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        raise CheckFailed(f"{name}: {detail}")


def twiddle_gain():
    tables = model.FORWARD_TWIDDLES + model.INVERSE_TWIDDLES
    return max(math.hypot(tr, ti) for tr, ti in tables) / 2048


def butterfly_bound():
    """Largest complex magnitude any pass can reach, from full-scale pilots."""
    gain = twiddle_gain()
    bound = FULL_SCALE
    for _ in range(2 * PASSES):
        bound = bound * max(gain, 1) + STEP_ERROR
    return bound


def estimate_bound():
    """Parseval: |y[n]| <= ||y|| <= ||x|| / 64 = 8 * 2896 / 64, plus every pass's rounding and the mean's."""
    gain = max(twiddle_gain(), 1) ** (2 * PASSES)
    return FULL_SCALE * 8 / 64 * gain + 2 * PASSES * STEP_ERROR + 0.5


def exact_butterfly(a, b, twiddle):
    ar, ai = a
    br, bi = b
    tr, ti = twiddle
    dr = ar - br
    di = ai - bi
    return ((ar + br) / 2, (ai + bi) / 2), ((dr * tr - di * ti) / 4096, (dr * ti + di * tr) / 4096)


def as_complex(values):
    return np.array([complex(v[0], v[1]) for v in values])


def check_twiddles():
    forward = model.FORWARD_TWIDDLES
    inverse = model.INVERSE_TWIDDLES
    fixed = forward[0] == (2047, 0) and forward[16] == (0, -2048) and inverse[16] == (0, 2047)
    in_range = all(-2048 <= v <= 2047 for pair in forward + inverse for v in pair)
    report("twiddle tables", fixed and in_range, f"WR[0]={forward[0][0]} WI[16]={forward[16][1]} VI[16]={inverse[16][1]}, gain {twiddle_gain():.7f}")


def check_flat_scale():
    """Return the estimates of flat channels of +100 and -100 after checking them."""
    results = {}
    for level in (100, -100):
        estimates = model.tile_transform([(level, level)] * SUBCARRIERS, 0)
        results[level] = estimates
        parts = [v for pair in estimates for v in pair]
        if level > 0:
            # Groups 5 to 7 lose the rounding offset because WR[0] = 2047 trims the difference path.
            expected = [2] * 10 + [1] * 6
        else:
            expected = [-1] * 16
        report(f"flat channel {level:+d}", parts == expected, f"estimates I,Q by group {[e[0] for e in estimates]}")
    return results


def random_frames(count, seed):
    rng = random.Random(seed)
    frames = []
    for _ in range(count):
        frames.append([(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(SUBCARRIERS)])
    return frames


def check_transform_order(frames):
    worst_order = 0.0
    worst_forward = 0.0
    worst_inverse = 0.0
    worst_inverse_order = 0.0
    for frame in frames:
        x = as_complex(frame)
        scale = max(abs(x)) / FULL_SCALE
        reference = np.fft.fft(x) / 64
        natural = [bitrev6(r) for r in range(SUBCARRIERS)]

        unrounded = as_complex(model.forward_transform(frame, unit=exact_butterfly))
        worst_order = max(worst_order, max(abs(unrounded - reference[natural])) / max(scale, 1e-9))
        taps = model.forward_transform(frame)
        worst_forward = max(worst_forward, max(abs(as_complex(taps) - unrounded)))

        tap_values = as_complex(taps)
        tap_scale = max(abs(tap_values)) / FULL_SCALE
        reference = np.fft.ifft(tap_values[natural])
        unrounded = as_complex(model.inverse_transform(taps, unit=exact_butterfly))
        worst_inverse_order = max(worst_inverse_order, max(abs(unrounded - reference)) / max(tap_scale, 1e-9))
        worst_inverse = max(worst_inverse, max(abs(as_complex(model.inverse_transform(taps)) - unrounded)))

    order_limit = PASSES * FULL_SCALE * TWIDDLE_ERROR
    rounding_limit = PASSES * STEP_ERROR
    report("forward order against numpy fft / 64", worst_order <= order_limit, f"largest error {worst_order:.3f} at full scale, limit {order_limit:.3f}")
    report("forward rounding", worst_forward <= rounding_limit, f"largest error {worst_forward:.3f}, limit {rounding_limit:.3f}")
    report("inverse order against numpy ifft", worst_inverse_order <= order_limit, f"largest error {worst_inverse_order:.3f} at full scale, limit {order_limit:.3f}")
    report("inverse rounding", worst_inverse <= rounding_limit, f"largest error {worst_inverse:.3f}, limit {rounding_limit:.3f}")


def impulse_columns():
    eye = np.eye(2 * SUBCARRIERS)
    return [(eye[n], eye[SUBCARRIERS + n]) for n in range(SUBCARRIERS)]


def pass_targets():
    """Coefficient rows of every pass output of both transforms, threshold 0."""
    columns = impulse_columns()
    rows = []
    for count in range(1, PASSES + 1):
        for value in model.forward_transform(columns, unit=exact_butterfly, count=count):
            rows.extend(value)
    taps = model.forward_transform(columns, unit=exact_butterfly)
    for count in range(1, PASSES + 1):
        for value in model.inverse_transform(taps, unit=exact_butterfly, count=count):
            rows.extend(value)
    return rows


def extreme_frame(weights, sign):
    def pick(weight):
        return 2047 if weight * sign > 0 else -2048
    return [(pick(weights[n]), pick(weights[SUBCARRIERS + n])) for n in range(SUBCARRIERS)]


def ranked_powers(frame):
    return sorted({vr * vr + vi * vi for vr, vi in model.forward_transform(frame)}, reverse=True)


def search_butterfly_peak():
    """Run every pass output's extreme frame, with thresholds 0 and near the largest tap powers."""
    model.ButterflyRange.peak = 0
    worst = []
    for weights in pass_targets():
        for sign in (1, -1):
            frame = extreme_frame(weights, sign)
            before = model.ButterflyRange.peak
            model.ButterflyRange.peak = 0
            powers = ranked_powers(frame)
            for threshold in [0] + powers[1:4]:
                model.tile_transform(frame, threshold)
            worst.append((model.ButterflyRange.peak, frame))
            model.ButterflyRange.peak = max(before, model.ButterflyRange.peak)
    worst.sort(key=lambda item: -item[0])
    peak = model.ButterflyRange.peak
    bound = butterfly_bound()
    report("butterfly search", peak <= bound and peak < 4096, f"{len(worst)} extreme frames, largest part {peak}, bound {bound:.1f}, 13-bit limit 4095")
    return peak, len(worst), [frame for _, frame in worst[:8]]


def masked_mean_weights(group, kept):
    columns = impulse_columns()
    taps = model.forward_transform(columns, unit=exact_butterfly)
    zero = np.zeros(2 * SUBCARRIERS)
    for r in range(SUBCARRIERS):
        if bitrev6(r) not in kept:
            taps[r] = (zero, zero)
    values = model.inverse_transform(taps, unit=exact_butterfly)[8 * group:8 * group + 8]
    return sum(v[0] for v in values) / 8, sum(v[1] for v in values) / 8


def search_estimate_peak():
    """Drive each group mean to its extreme through low-pass tap sets kept by the threshold."""
    peak = 0
    worst = []
    for group in range(model.GROUPS):
        for width in range(9):
            kept = {k for k in range(SUBCARRIERS) if min(k, SUBCARRIERS - k) <= width}
            for weights in masked_mean_weights(group, kept):
                for sign in (1, -1):
                    frame = extreme_frame(weights, sign)
                    powers = ranked_powers(frame)
                    best = 0
                    for threshold in sorted({0, powers[min(len(kept), len(powers)) - 1], powers[min(len(kept), len(powers) - 1)]}):
                        estimates = model.tile_transform(frame, threshold)
                        best = max(best, max(abs(v) for pair in estimates for v in pair))
                    worst.append((best, frame))
                    peak = max(peak, best)
    bound = estimate_bound()
    report("estimate search", peak <= bound, f"{len(worst)} extreme frames, largest part {peak}, bound {bound:.1f}")
    worst.sort(key=lambda item: -item[0])
    return peak, len(worst), [frame for _, frame in worst[:4]]

#!/usr/bin/env python3
# Reference model checks

import random
import sys
import tempfile
import traceback
from fractions import Fraction
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
import ofe_model as model  # noqa: E402

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def flat_strip(height, width, level=0, x0=0, ox=0, oy=0):
    return model.Strip(level, 0, x0, width, height, ox, oy)


def translated_strip(width, height, shift_u, shift_v, seed=5):
    # use a sharper texture than the cases, to keep the products well above their rounding
    canvas = gen_cases.make_texture(seed, width + 2 * gen_cases.CANVAS_MARGIN,
                                    height + 2 * gen_cases.CANVAS_MARGIN,
                                    ((12, 500), (5, 400), (3, 200)))
    u = np.full((height, width), shift_u)
    v = np.full((height, width), shift_v)
    previous = gen_cases.render(canvas, width, height, u, v)
    current = gen_cases.render(canvas, width, height)
    strip = flat_strip(height, width)
    band, template = model.load_strip(strip, model.pixel_in_beats(strip, previous, current))
    return strip, band, template


# Arithmetic

@check
def rounding_ties_away_from_zero():
    cases = [((3, 1), 2), ((-3, 1), -2), ((5, 2), 1), ((6, 2), 2), ((-6, 2), -2), ((-5, 2), -1),
             ((-1, 1), -1), ((1, 1), 1), ((0, 4), 0), ((-48, 5), -2), ((-47, 5), -1),
             ((7, 0), 7), ((3, -2), 12), ((-3, -2), -12)]
    for (value, shift), expected in cases:
        assert model.rnd(value, shift) == expected, (value, shift, model.rnd(value, shift))


@check
def saturation_limits():
    assert model.saturate(40000, 16) == 32767
    assert model.saturate(-40000, 16) == -32768
    assert model.saturate(2047, 12) == 2047 and model.saturate(2048, 12) == 2047
    assert model.saturate(-2049, 12) == -2048
    assert model.to_signed(0xFF01 >> 8, 8) == -1 and model.to_signed(0x80, 8) == -128


@check
def reciprocal_table_rounding():
    assert len(model.RECIP_TABLE) == 1024
    for index, entry in enumerate(model.RECIP_TABLE):
        exact = Fraction(2 ** 21) / (Fraction(1024 + index) + Fraction(1, 2))
        assert abs(Fraction(entry + 1024) - exact) <= Fraction(1, 2), index
        assert 0 <= entry < 1024


@check
def reciprocal_against_division():
    # bound the error by -6 and +1 units of 2^-23
    rng = random.Random(7)
    values = [1 << 23, (1 << 24) - 1] + rng.sample(range(1 << 23, 1 << 24), 20000)
    values += [(1 << 23) + (index << 13) + offset for index in range(1024) for offset in (0, 8191)]
    worst_low, worst_high = 0, 0
    for m in values:
        q = model.recip(m)
        error = Fraction(q) - Fraction(2 ** 46, m)
        worst_low, worst_high = min(worst_low, error), max(worst_high, error)
        assert -6 < error < 1, (m, q, float(error))
    print("    recip error %.3f to %.3f ulp over %d inputs"
          % (float(worst_low), float(worst_high), len(values)))


# Seed unit

@check
def seed_identity_gives_zero_flow():
    for y in (0, 1, 133, 269):
        coefficients = (y << 20, 1 << 28, y << 20, 0, 1 << 28, 0)
        for column in range(0, 512, 7):
            u0, v0 = model.seed_flow((0, 1 << 28, y << 20, 0, 1 << 28, 0), column, y)
            assert (u0, v0) == (0, 0), (y, column, u0, v0)
            u0, v0 = model.seed_flow(coefficients, column, y)
            assert (u0, v0) == (32 * y, 0), (y, column, u0, v0)


@check
def seed_translation_both_exponents():
    # check both normalizations of W (1.25 and 0.75)
    for weight in (Fraction(5, 4), Fraction(3, 4)):
        for column in (0, 17, 255, 511):
            y = 9
            hx0 = int(weight * Fraction(3, 2) * 2 ** 20)
            hx1 = int(weight * 2 ** 28)
            hy0 = int(weight * (y - Fraction(5, 8)) * 2 ** 20)
            hw0 = int(weight * 2 ** 28)
            u0, v0 = model.seed_flow((hx0, hx1, hy0, 0, hw0, 0), column, y)
            assert abs(u0 - 48) <= 1 and abs(v0 + 20) <= 1, (weight, column, u0, v0)


@check
def seed_saturates_large_flow():
    u0, v0 = model.seed_flow((2000 << 20, 1 << 28, -2000 << 20, 0, 1 << 28, 0), 0, 0)
    assert (u0, v0) == (32767, -32768), (u0, v0)


# Tensor unit

@check
def tensor_inverse_against_exact():
    rng = random.Random(3)
    for _ in range(3000):
        sxx = rng.randrange(0, 1 << 19)
        syy = rng.randrange(0, 1 << 19)
        limit = int((sxx * syy) ** 0.5)
        sxy = rng.randrange(-limit, limit + 1)
        lam = rng.choice((0, 1, 64, 200, 65535))
        i00, i01, i11, exponent = model.tensor_inverse(sxx, sxy, syy, lam)
        a, b, d = sxx + lam, sxy, syy + lam
        det = a * d - b * b
        if det < 1:
            assert (i00, i01, i11, exponent) == (0, 0, 0, 0)
            continue
        for stored, exact in ((i00, Fraction(d, det)), (i01, Fraction(-b, det)),
                              (i11, Fraction(a, det))):
            target = exact * Fraction(2) ** exponent
            if abs(target) < (1 << 17) - 1:
                assert abs(stored - target) <= 1 + abs(target) / (1 << 16), (sxx, sxy, syy, lam)
            else:
                assert abs(stored) >= (1 << 17) - 2, (sxx, sxy, syy, lam)


@check
def tensor_zero_when_singular():
    assert model.tensor_inverse(1, 2, 1, 0) == (0, 0, 0, 0)
    assert model.tensor_inverse(0, 0, 0, 0) == (0, 0, 0, 0)
    assert model.tensor_inverse(0, 0, 0, 1)[0] == 1 << 16
    assert model.update_flow(100, -7, (0, 0, 0, 0), 2000, -2000) == (100, -7, False)


@check
def tensor_word_layout():
    word = model.tensor_word((-1, 2, 3, -4))
    assert word & 0x3FFFF == 0x3FFFF
    assert (word >> 18) & 0x3FFFF == 2 and (word >> 36) & 0x3FFFF == 3
    assert word >> 54 == 0x3FC


@check
def gradients_use_side_columns():
    template = np.array([[3, 1, 5, 9, 11], [2, 2, 2, 2, 2], [40, 40, 0, 7, 7]])
    ix, iy = model.gradients(template)
    assert ix.tolist() == [[2, 8, 6], [0, 0, 0], [-40, -33, 7]]
    assert iy.tolist() == [[1, -3, -7], [39, -5, -2], [38, -2, 5]]
    total = model.window_sum(np.ones((3, 8), dtype=np.int64))
    assert total[0, 0] == 9 and total[1, 3] == 15 and total[2, 7] == 9


# Sequencer and lane

@check
def window_offset_clamps():
    strip = flat_strip(16, 64, ox=2, oy=-3)
    assert model.window_offset(32 * 5, -32 * 2, strip, 2) == (5, -2, False)
    assert model.window_offset(32 * 20, 0, strip, 2) == (20, 0, False)
    assert model.window_offset(32 * 40, -32 * 20, strip, 2) == (31, -13, True)
    assert model.window_offset(-32 * 40, 0, strip, 14) == (-16, 0, True)
    assert model.window_offset(-48, -48, flat_strip(16, 64), 2) == (-2, -2, False)


@check
def pass_schedule_and_counters():
    # Give rows from 8 on another offset. Earlier rows then fall beyond the reach in exactly the
    # passes that read the offset of a row from 8 on.
    height, width = 16, 64
    strip = flat_strip(height, width)
    band = np.full((height + model.PAIRS_BEYOND_HEIGHT, model.BAND_WIDTH), 300, dtype=np.int64)
    template = np.full((height, width + 2), 300, dtype=np.int64)
    for shift, clamped_passes, far_rows in ((10, 0, 0), (40, 19, 8)):
        u0 = np.zeros((height, width), dtype=np.int64)
        u0[8:] = 32 * shift
        result = model.run_strip(strip, band, template, u0, np.zeros_like(u0), 64, 2)
        expected_rows = 3 + 6 + 8 + 4 * far_rows
        assert result.reach_count == expected_rows * width, (shift, result.reach_count)
        assert result.offset_count == clamped_passes, (shift, result.offset_count)
        assert len(result.offsets) == height + 11
        assert result.sat_count == 0
        assert (result.flows[-1][0] == u0).all()


@check
def beyond_reach_gives_zero_products():
    strip = flat_strip(8, 64)
    band = np.arange(55 * 128, dtype=np.int64).reshape(55, 128) % 1000
    for u, v, beyond in ((32 * 3, 0, True), (32 * 2 + 31, 0, False), (-32 * 2, 0, False),
                         (-32 * 2 - 1, 0, True), (0, 32 * 3, True), (0, -32 * 2, False)):
        px, py, flag = model.lane_products(band, strip, 10, 4, u, v, 200, 30, -20, (0, 0), 2)
        assert flag == beyond, (u, v)
        if beyond:
            assert (px, py) == (0, 0)


@check
def update_saturates_and_flags():
    assert model.update_flow(100, 200, (1 << 16, 0, 1 << 16, 8), 0, 0) == (100, 200, False)
    u, v, saturated = model.update_flow(32760, 0, (1 << 16, 0, 1 << 16, 8), -10, 0)
    assert (u, v, saturated) == (32767, 0, True)
    u, v, saturated = model.update_flow(0, -32000, (1 << 16, 0, 1 << 16, 21), 0, 1 << 8)
    assert (u, v, saturated) == (0, -32256, False)
    u, v, saturated = model.update_flow(5, 0, (-3, 1, 2, 7), 1, 1)
    assert (u, v, saturated) == (6, -1, False)
    result = model.FrameResult(reach_count=70000, offset_count=3, sat_count=65535)
    assert result.counters() == (0xFFFF, 3, 0xFFFF)


@check
def translation_converges():
    shift_u, shift_v = 0.75, -0.375
    strip, band, template = translated_strip(64, 32, shift_u, shift_v)
    zero = np.zeros((strip.height, strip.width), dtype=np.int64)
    result = model.run_strip(strip, band, template, zero, zero, 64, 2)
    offsets, errors = [], []
    for u, v in result.flows:
        u, v = u[4:-4, 4:-4] / 32, v[4:-4, 4:-4] / 32
        offsets.append(float(np.hypot(u.mean() - shift_u, v.mean() - shift_v)))
        errors.append(float(np.hypot(u - shift_u, v - shift_v).mean()))
    print("    mean flow distance by iteration: " + ", ".join("%.3f" % value for value in offsets))
    print("    mean pixel distance by iteration: " + ", ".join("%.3f" % value for value in errors))
    assert all(later < earlier for earlier, later in zip(offsets, offsets[1:])), offsets
    assert offsets[-1] < 0.15 and errors[-1] < 0.5 * errors[0], (offsets, errors)


@check
def translation_from_coarser_flow_converges():
    case = next(case for case in gen_cases.case_list() if case.name == "converge")
    previous, current, truth = gen_cases.case_frames(case)
    homography = gen_cases.homography_rows(case.homography, case.registers.frame_width,
                                           case.registers.frame_height)
    result = model.run_frame(case.registers, previous, current, homography)
    result = gen_cases.restart_level0(case, result, previous, current)
    true_flow = (case.motion.shift_x, case.motion.shift_y)
    errors = gen_cases.level0_error(case, result, true_flow)
    print("    level 0 mean distance to the true flow by iteration: "
          + ", ".join("%.3f" % value for value in errors) + "; bound %.2f" % case.error_bound)
    assert errors[0] > case.error_bound, errors
    assert errors[-1] <= case.error_bound, errors


# Streams

@check
def pixel_in_clamps_and_pads():
    height, width = 8, 96
    previous = np.arange(height * width, dtype=np.int64).reshape(height, width) % 1024
    current = (previous * 7 + 3) % 1024
    strip = model.Strip(0, 1, 64, 32, height, 3, -2)
    beats = model.pixel_in_beats(strip, previous, current)
    assert len(beats) == (height + 47) * 17
    pixels = model.unpack_pixels(beats[:11])
    row = min(max(0 - 21 - 2, 0), height - 1)
    expected = [previous[row, min(max(64 - 32 + 3 + c, 0), width - 1)] for c in range(128)]
    assert pixels[:128] == expected and pixels[128:] == [0] * 4
    assert all(beat >> 120 == 0 for beat in beats)

    band, template = model.load_strip(strip, beats)
    assert (template == current[:, [min(column, width - 1) for column in range(63, 97)]]).all()
    assert band[25, 0] == previous[min(max(25 - 21 - 2, 0), height - 1), 35]
    last = model.unpack_pixels(beats[-6:])
    assert last == [current[height - 1, min(63 + c, width - 1)] for c in range(72)]


@check
def flow_streams_round_trip():
    rng = np.random.default_rng(1)
    coarse_u = rng.integers(-32768, 32768, size=(4, 48))
    coarse_v = rng.integers(-32768, 32768, size=(4, 48))
    strip = model.Strip(0, 1, 64, 32, 8, 0, 0)
    beats = model.coarser_flow_beats(strip, coarse_u, coarse_v)
    assert len(beats) == 8 * 16
    packet_u, packet_v = model.load_coarser_flow(strip, beats)
    assert (packet_u[5, :16] == coarse_u[2, 32:48]).all()
    assert (packet_v[5, :16] == coarse_v[2, 32:48]).all()
    assert (packet_u[:, 16:] == 0).all()

    u = rng.integers(-32768, 32768, size=(8, 32))
    v = rng.integers(-32768, 32768, size=(8, 32))
    beats = model.flow_out_beats(strip, u, v)
    assert len(beats) == 8 * 16
    assert beats[17] & 0xFFFF == u[1, 2] & 0xFFFF and (beats[17] >> 48) == v[1, 3] & 0xFFFF


@check
def homography_round_trip():
    rows = [(-5, 1 << 28, -(1 << 31), (1 << 31) - 1, 1 << 28, -7), (1, 2, 3, 4, 5, 6)]
    beats = model.homography_beats(rows)
    assert len(beats) == 6
    assert model.load_homography(flat_strip(2, 64, level=3), beats) == rows
    assert beats[0] == (1 << 28) << 32 | 0xFFFFFFFB


@check
def frame_geometry_and_beat_counts():
    registers = model.Registers(768, 16, 64, 2)
    assert [strip.width for strip in model.level_strips(registers, 3)] == [64, 32]
    assert [strip.width for strip in model.level_strips(registers, 0)] == [64] * 12
    registers = model.Registers()
    passes = sum(strip.height for level in model.LEVELS
                 for strip in model.level_strips(registers, level))
    strips = sum(len(model.level_strips(registers, level)) for level in model.LEVELS)
    assert (passes, strips) == (172260, 113), (passes, strips)


@check
def committed_cases_match_model():
    with tempfile.TemporaryDirectory() as folder:
        for case in gen_cases.case_list():
            committed = ROOT / "tests" / "cases" / case.name
            if not committed.exists():
                raise AssertionError("case %s has not been generated" % case.name)
            gen_cases.generate(case, Path(folder))
            names = sorted(path.name for path in (Path(folder) / case.name).iterdir())
            assert names == sorted(path.name for path in committed.iterdir()), (case.name, names)
            for name in names:
                fresh = (Path(folder) / case.name / name).read_text()
                assert fresh == (committed / name).read_text(), "%s/%s differs" % (case.name, name)


def main():
    passed = failed = 0
    for function in CHECKS:
        print("check %s" % function.__name__)
        try:
            function()
        except Exception:
            failed += 1
            print("  FAIL")
            traceback.print_exc(file=sys.stdout)
        else:
            passed += 1
            print("  ok")
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

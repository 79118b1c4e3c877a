#!/usr/bin/env python3
import filecmp
import os
import sys
import tempfile
import traceback

import numpy as np

import bank_conflicts
import float_check
import gen_cases
import pme_model as pme

SIZES = range(8)


# ARITHMETIC AND COEFFICIENTS

def test_rounding_and_saturation():
    engine = pme.Engine(0)
    assert pme.rnd(np.int64(3), 1) == 2
    assert pme.rnd(np.int64(-3), 1) == -1
    assert pme.rnd(np.int64(-(1 << 15)), 16) == 0
    full_scale = np.int64(pme.INT32_MAX) - np.int64(pme.INT32_MIN)
    assert engine.halve((full_scale, np.int64(0)), "dif difference")[0] == pme.INT32_MAX
    assert engine.saturations["dif difference"] == 1


def test_quarter_wave_table():
    assert list(pme.QUARTER_WAVE[[0, 8, 16]]) == [65536, 46341, 0]
    u = np.arange(64)
    cos, sin = pme.coefficient(u)
    assert np.max(np.abs((cos + 1j * sin) / 65536 - np.exp(-2j * np.pi * u / 64))) < 1e-5
    assert max(np.abs(cos).max(), np.abs(sin).max()) < 1 << 17


def test_influence_encoding():
    values = np.array([0.0, 1.5, 2.0 ** -20, 1.9999999])
    decoded = pme.decode_influence(pme.encode_influence(values))
    assert np.allclose(decoded, values, rtol=4e-6, atol=2.0 ** -33)
    assert pme.decode_influence(np.array([(31 << 18) | 1]))[0] == 2.0 ** -32


# TRAVERSALS

def test_traversals_cover_every_word():
    for size in SIZES:
        geometry = pme.Geometry(size)
        every = list(range(geometry.words))
        for lanes in (1, 2):
            for flip in range(geometry.address_bits):
                stream = pme.fft_stream(geometry, flip, lanes)
                assert sorted(stream.reshape(-1)) == every
                assert np.all(stream[:, 0::2] ^ stream[:, 1::2] == 1 << flip)
            stream = pme.spectral_stream(geometry, lanes)
            assert np.all(stream[:, 0::2] == stream[:, 1::2])
            assert sorted(stream[:, 0::2].reshape(-1)) == every
        for slice_index in range(8):
            rounds = [pme.transpose_stream(geometry, slice_index, r) for r in range(8)]
            assert sorted(np.concatenate(rounds)) == every
            for round_index, address in enumerate(rounds):
                assert np.all((address >> geometry.region_shift) & 7 == slice_index ^ round_index)
                k = np.arange(len(address))
                own = pme.bank_of(slice_index << geometry.region_shift)
                assert np.all(pme.bank_of(address) == (k & 7) ^ own)
        slices, address = pme.load_map(geometry)
        for slice_index in range(8):
            assert sorted(address[slices == slice_index].reshape(-1)) == every


def test_stage_pairs_follow_the_axis():
    for size in SIZES:
        geometry = pme.Geometry(size)
        address = np.arange(geometry.words)
        for axis, log_length in enumerate((geometry.log_x, geometry.log_y, geometry.log_z)):
            for log_half in range(1 if axis == 0 else 0, log_length):
                flip = geometry.flip_bit(axis, log_half)
                position = geometry.axis_position(axis, address, 0)
                partner = geometry.axis_position(axis, address ^ (1 << flip), 0)
                assert np.all(position ^ partner == 1 << log_half)


def test_transpose_is_its_own_inverse():
    engine = pme.Engine(5)
    generator = np.random.default_rng(1)
    engine.real[:] = generator.integers(-1000, 1000, size=engine.real.shape)
    engine.imag[:] = generator.integers(-1000, 1000, size=engine.imag.shape)
    before = engine.real.copy(), engine.imag.copy()
    for grid in (0, 1):
        engine.transpose(grid)
    assert not np.array_equal(engine.real, before[0])
    for grid in (0, 1):
        engine.transpose(grid)
    assert np.array_equal(engine.real, before[0]) and np.array_equal(engine.imag, before[1])


# WHOLE JOBS

def test_one_and_two_lanes_agree():
    for size in (0, 6):
        job = float_check.random_job(size, 7)
        for block_scaling in (False, True):
            one = pme.run(size, *job, lanes=1, block_scaling=block_scaling)
            two = pme.run(size, *job, lanes=2, block_scaling=block_scaling)
            assert np.array_equal(one.potential_a, two.potential_a)
            assert np.array_equal(one.potential_b, two.potential_b)


def test_exponents():
    for size in (0, 3, 7):
        geometry = pme.Geometry(size)
        result = pme.run(size, *float_check.random_job(size, 3))
        assert result.exponent_a == result.exponent_b == geometry.stages


def test_float_check_every_size():
    for size in SIZES:
        check = float_check.float_check(size, *float_check.random_job(size, 100 + size))
        assert check.saturations == 0
        assert check.error_a <= check.bound_a and check.error_b <= check.bound_b, check


def test_direct_dft_every_size():
    for size in SIZES:
        geometry = pme.Geometry(size)
        check = float_check.spectrum_check(size, float_check.asymmetric_grid(geometry, 1),
                                           float_check.asymmetric_grid(geometry, 2))
        assert check.error_a <= check.bound_a and check.error_b <= check.bound_b, check


def test_float_check_sees_wrong_nyquist_rule():
    original = pme.signed_index
    pme.signed_index = lambda index, bits: np.where(index > (1 << (bits - 1)), index - (1 << bits), index)
    try:
        check = float_check.float_check(0, *float_check.random_job(0, 5))
    finally:
        pme.signed_index = original
    assert check.error_a > check.bound_a


def test_direct_dft_sees_rotated_transpose():
    original = pme.transpose_stream

    def rotated(geometry, slice_index, round_index):
        address = original(geometry, slice_index, round_index)
        return address ^ ((((slice_index + round_index) % 8) ^ slice_index ^ round_index) << geometry.region_shift)

    pme.transpose_stream = rotated
    try:
        geometry = pme.Geometry(4)
        check = float_check.spectrum_check(4, float_check.asymmetric_grid(geometry, 1),
                                           float_check.asymmetric_grid(geometry, 2))
    finally:
        pme.transpose_stream = original
    assert check.error_a > check.bound_a


def test_full_scale_saturates():
    case = [c for c in gen_cases.cases() if c[0] == "fullscale"][0]
    result = pme.run(case[1], *case[2], case[3])
    assert len(result.saturations) >= 3, result.saturations


# BLOCK SCALING

def final_case(name):
    return [c for c in gen_cases.final_cases() if c[0] == name][0]


def test_scale_class_thresholds():
    values = {(1 << 29) - 1: 0, -(1 << 29): 0, 1 << 29: 1, -(1 << 29) - 1: 1,
              (1 << 30) - 1: 1, -(1 << 30): 1, 1 << 30: 2, -(1 << 30) - 1: 2, pme.INT32_MIN: 2}
    for value, expected in values.items():
        assert pme.scale_class(np.array([value]), np.array([0])) == expected, value
        assert pme.scale_class(np.array([0]), np.array([value])) == expected, value


def test_block_scaling_float_check_every_size():
    for size in SIZES:
        check = float_check.float_check(size, *float_check.random_job(size, 100 + size), block_scaling=True)
        assert check.saturations == 0
        assert check.error_a <= check.bound_a and check.error_b <= check.bound_b, check
        geometry = pme.Geometry(size)
        check = float_check.spectrum_check(size, float_check.asymmetric_grid(geometry, 1),
                                           float_check.asymmetric_grid(geometry, 2), block_scaling=True)
        assert check.error_a <= check.bound_a and check.error_b <= check.bound_b, check


def test_block_scaling_removes_full_scale_saturation():
    name, size, grids, influence = final_case("fullscale")
    result = pme.run(size, *grids, influence, block_scaling=True)
    assert not result.saturations, result.saturations
    assert result.scaling.forward[0][:3] == [1, 2, 2], result.scaling.forward
    check = float_check.float_check(size, *grids, influence, block_scaling=True)
    assert check.error_a <= check.bound_a and check.error_b <= check.bound_b, check


def test_small_charges_shift_by_zero():
    name, size, grids, influence = final_case("small")
    result = pme.run(size, *grids, influence, block_scaling=True)
    geometry = pme.Geometry(size)
    for grid in (0, 1):
        assert result.scaling.forward[grid] == [1] + [0] * (geometry.stages - 1)
        assert result.scaling.inverse[grid] == [0] * geometry.stages
    assert result.exponent_a == result.exponent_b == 2 - geometry.stages


def test_alignment_both_ways():
    for name, expected in (("aligna", (13, 0)), ("alignt", (0, 13))):
        _, size, grids, influence = final_case(name)
        result = pme.run(size, *grids, influence, block_scaling=True)
        assert (result.scaling.align_a, result.scaling.align_b) == expected, (name, result.scaling)


def test_exponent_of_an_empty_job():
    for size in (0, 7):
        geometry = pme.Geometry(size)
        zero = np.zeros((geometry.nz, geometry.ny, geometry.nx), dtype=np.int64)
        result = pme.run(size, zero, zero, float_check.random_job(size, 1)[2], block_scaling=True)
        assert result.exponent_a == result.exponent_b == 2 - geometry.stages
        assert not np.any(result.potential_a) and not np.any(result.potential_b)


def test_second_job_starts_clean():
    for names in (("fullscale", "small"), ("small", "fullscale"), ("split", "aligna")):
        first, second = final_case(names[0]), final_case(names[1])
        engine = pme.Engine(0, block_scaling=True)
        engine.load_influence(second[3])
        for case in (first, second):
            for command in pme.job_commands(engine.geometry):
                engine.execute(command, *case[2])
        alone = pme.run(0, *second[2], second[3], block_scaling=True)
        assert np.array_equal(engine.unloaded[0], alone.potential_a), names
        assert np.array_equal(engine.unloaded[1], alone.potential_b), names
        assert (engine.exponent(0), engine.exponent(1)) == (alone.exponent_a, alone.exponent_b), names
        assert engine.scaling() == alone.scaling, names


def test_only_the_first_stage_saturates():
    name, size, grids, influence = final_case("fullrow")
    result = pme.run(size, *grids, influence, block_scaling=True)
    assert result.saturations == {"dif difference": 2048}, result.saturations
    assert not result.later_saturations, result.later_saturations
    assert result.scaling.forward[0][:2] == [1, 2] and result.scaling.forward[1][:2] == [1, 2]
    for name, size, grids, influence in gen_cases.final_cases():
        assert not pme.run(size, *grids, influence, block_scaling=True).later_saturations, name


def test_first_inverse_stages_follow_sub_passes_2_and_3():
    name, size, grids, influence = final_case("split")
    engine = pme.Engine(size, block_scaling=True)
    engine.load_influence(influence)
    classes = {}
    for command in pme.job_commands(engine.geometry):
        engine.execute(command, *grids)
        if command.operation.startswith("spectral"):
            classes[command.operation] = list(engine.classes)
    assert classes["spectral2"][0] == 1 and classes["spectral3"][1] == 0, classes
    assert classes["spectral1"][1] != classes["spectral3"][1], classes
    assert engine.inverse_shifts[0][0] == 1 and engine.inverse_shifts[1][0] == 0
    assert (engine.exponent(0), engine.exponent(1)) == (3, 2)


def test_lane_operations_stay_in_range():
    """The lane operations of every lane command after the first forward stage, fed the extremes
    of their inputs, stay below the specification's bound and never saturate."""
    engine = pme.Engine(0, block_scaling=True)
    bound = np.sqrt(2.0) * 2.0 ** 30 * (1 + 1e-5) + 1
    angles = np.arange(64)

    def circle(radius):
        theta = np.arange(64) * np.pi / 32
        return (np.rint(radius * np.cos(theta)).astype(np.int64), np.rint(radius * np.sin(theta)).astype(np.int64))

    def largest(results):
        return max(float(np.max(np.hypot(*result))) for result in results)

    # FFT stages: classes 0 and 1 at the corners of their parts, class 2 on the first stage's outputs
    stage_limit = 0.0
    for scale_class in (0, 1):
        top = 1 << (29 + scale_class)
        parts = np.array([-top, -top + 1, -1, 0, 1, top - 1])
        a_re, a_im, b_re, b_im = [v.reshape(-1) for v in np.meshgrid(parts, parts, parts, parts, indexing="ij")]
        for angle in angles:
            for butterfly in (engine.dif, engine.dit):
                stage_limit = max(stage_limit, largest(butterfly((a_re, a_im), (b_re, b_im), angle, scale_class)))
    # Class 2 reaches a DIF stage from the first stage's outputs (up to 2^31 (1 + 4e-6)), and a
    # DIT stage only from results within the bound.
    for butterfly, radius in ((engine.dif, 2.0 ** 31 * (1 + 4e-6)), (engine.dit, bound)):
        edge = np.clip(circle(radius), pme.INT32_MIN, pme.INT32_MAX)
        a_re, b_re = [v.reshape(-1) for v in np.meshgrid(edge[0], edge[0], indexing="ij")]
        a_im, b_im = [v.reshape(-1) for v in np.meshgrid(edge[1], edge[1], indexing="ij")]
        for angle in angles:
            stage_limit = max(stage_limit, largest(butterfly((a_re, a_im), (b_re, b_im), angle, 2)))
    assert stage_limit < bound, stage_limit

    # spectral step: T from a stage result, U from A and T in opposite directions with G near 2, then conj(p) U
    stage = circle(stage_limit)
    t_limit = max(largest([engine.multiply(stage, (-cos, sin), 16, "phase")])
                  for cos, sin in (pme.cos_sin(angle) for angle in angles))
    t = circle(t_limit)
    average = engine.halve((stage[0] + t[0], stage[1] + t[1]), "average")
    mantissa = np.full(64, pme.MANTISSA_MASK, dtype=np.int64)
    u_limit = largest([engine.multiply(average, (mantissa, 0 * mantissa), 18, "influence")])
    u = circle(u_limit)
    v_limit = max(largest([engine.multiply(u, (cos, sin), 16, "phase")])
                  for cos, sin in (pme.cos_sin(angle) for angle in angles))
    assert max(t_limit, u_limit, v_limit) < bound, (t_limit, u_limit, v_limit, bound)
    assert not engine.saturations, engine.saturations


def test_float_check_sees_wrong_alignment():
    original = pme.Engine.alignment_shifts
    pme.Engine.alignment_shifts = lambda self: original(self)[::-1]
    try:
        _, size, grids, influence = final_case("alignt")
        check = float_check.float_check(size, *grids, influence, block_scaling=True)
    finally:
        pme.Engine.alignment_shifts = original
    assert check.error_a > check.bound_a


def test_float_check_sees_exponent_off_by_one():
    original = pme.Engine.averaged_exponent
    pme.Engine.averaged_exponent = lambda self: original(self) - 1
    try:
        check = float_check.float_check(0, *float_check.random_job(0, 5), block_scaling=True)
    finally:
        pme.Engine.averaged_exponent = original
    assert check.error_a > check.bound_a


# BANK CONFLICTS

def test_no_conflicts_anywhere():
    for name, (replays, total) in bank_conflicts.sweep().items():
        assert replays > 0 and sum(total.values()) == 0, (name, total)


def test_counter_sees_naive_traversal():
    (replays, total), = bank_conflicts.sweep(sizes=[3], naive=True).values()
    assert total["bank"] > 0 and total["read bus"] > 0 and total["write bus"] > 0


def test_counter_sees_late_writes():
    geometry = pme.Geometry(0)
    replay = bank_conflicts.Replay(geometry, 2, 250, 5, 0)
    replay.play(bank_conflicts.job(geometry))
    assert replay.counts()["order"] > 0


def test_counter_sees_influence_bank_clash():
    geometry = pme.Geometry(0)
    replay = bank_conflicts.Replay(geometry, 2, 10, 5, 0)
    word = np.array([1 * pme.ROWS + 3, 1 * pme.ROWS + 7])
    replay.blocks.append((np.zeros(2, dtype=np.int64), np.full(2, bank_conflicts.INFLUENCE_GRID), word,
                          np.full(2, bank_conflicts.INFLUENCE_READ), np.zeros(2, dtype=np.int64)))
    counts = replay.counts()
    assert counts["G bank"] == 1 and counts["G bus"] == 1
    replay.blocks[-1][2][:] = [0 * pme.ROWS + 3, 3 * pme.ROWS + 7]
    counts = replay.counts()
    assert counts["G bank"] == 0 and counts["G bus"] == 1


# GENERATED CASES

def cases_match(root, block_scaling):
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.generate(folder, block_scaling)
        names = sorted(os.listdir(folder))
        assert names == sorted(n for n in os.listdir(root) if os.path.isdir(os.path.join(root, n)))
        for name in names:
            committed = os.path.join(root, name)
            files = sorted(os.listdir(os.path.join(folder, name)))
            match, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, name), committed, files, shallow=False)
            assert not mismatch and not errors, (name, mismatch, errors)


def test_cases_are_current():
    cases_match(gen_cases.CASE_ROOT, False)


def test_final_cases_are_current():
    cases_match(gen_cases.FINAL_CASE_ROOT, True)


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS %s" % name)
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

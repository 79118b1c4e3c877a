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
    first = final_case("fullscale")
    second = final_case("small")
    engine = pme.Engine(0, block_scaling=True)
    engine.load_influence(second[3])
    for case in (first, second):
        for command in pme.job_commands(engine.geometry):
            engine.execute(command, *case[2])
    alone = pme.run(0, *second[2], second[3], block_scaling=True)
    assert np.array_equal(engine.unloaded[0], alone.potential_a)
    assert np.array_equal(engine.unloaded[1], alone.potential_b)
    assert (engine.exponent(0), engine.exponent(1)) == (alone.exponent_a, alone.exponent_b)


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

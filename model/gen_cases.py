#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

import float_check
import pme_model as pme

TESTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests")
CASE_ROOT = os.path.join(TESTS, "cases")
FINAL_CASE_ROOT = os.path.join(TESTS, "cases_final")
CHARGE_SCALE = 2.0 ** 31  # LSB per elementary charge
SMALL_CHARGE_SCALE = 2.0 ** 23


# CHARGE GRIDS

def ion_box(geometry, generator):
    """Neutral set of partial charges at random positions, in grid units."""
    count = geometry.points // 8
    positions = generator.uniform(0, 1, size=(count, 3)) * [geometry.nx, geometry.ny, geometry.nz]
    charges = generator.uniform(0.3, 1.0, size=count) * np.where(np.arange(count) % 2, 1.0, -1.0)
    return positions, charges - charges.mean()


def spread(geometry, positions, charges):
    """Cubic B-spline assignment to a periodic grid indexed [z, y, x]."""
    grid = np.zeros((geometry.nz, geometry.ny, geometry.nx))
    lengths = np.array([geometry.nx, geometry.ny, geometry.nz])
    base = np.floor(positions).astype(int)
    f = positions - base
    weights = np.stack([(1 - f) ** 3 / 6, (3 * f ** 3 - 6 * f ** 2 + 4) / 6,
                        (-3 * f ** 3 + 3 * f ** 2 + 3 * f + 1) / 6, f ** 3 / 6], axis=1)
    for i in range(4):
        for j in range(4):
            for k in range(4):
                index = (base + [i - 1, j - 1, k - 1]) % lengths
                value = charges * weights[:, i, 0] * weights[:, j, 1] * weights[:, k, 2]
                np.add.at(grid, (index[:, 2], index[:, 1], index[:, 0]), value)
    return grid


def charge_grids(geometry, seed, scale=CHARGE_SCALE):
    """Grid A and grid B (sampled half a cell further on every axis) of one charge set."""
    positions, charges = ion_box(geometry, np.random.default_rng(seed))
    grid_a = spread(geometry, positions, charges)
    grid_b = spread(geometry, positions - 0.5, charges)
    return [np.rint(grid * scale).astype(np.int64) for grid in (grid_a, grid_b)]


def asymmetric_grids(geometry, seed):
    generator = np.random.default_rng(seed)
    z, y, x = np.meshgrid(np.arange(geometry.nz), np.arange(geometry.ny), np.arange(geometry.nx), indexing="ij")
    grids = []
    for slope in ((3, 5, 7), (-11, 2, 4)):
        ramp = (slope[0] * x + slope[1] * y * 4 + slope[2] * z * 16) * (1 << 19)
        grid = ramp + generator.integers(-(1 << 24), 1 << 24, size=ramp.shape)
        grid[generator.integers(geometry.nz), generator.integers(geometry.ny), generator.integers(geometry.nx)] += 1 << 28
        grids.append(grid)
    return grids


def full_row_grids(geometry):
    """Rows of 0x7FFFFFFF beside 0x80000000 in x, in an order that changes with the row and plane."""
    z, y, x = np.meshgrid(np.arange(geometry.nz), np.arange(geometry.ny), np.arange(geometry.nx), indexing="ij")
    upper = x >= geometry.nx // 2
    return [np.where(upper ^ (pattern == 1), pme.INT32_MIN, pme.INT32_MAX).astype(np.int64)
            for pattern in ((y ^ z) & 1, (y >> 1) & 1)]


def wave_grids(geometry, frequency, amplitude):
    """One cosine wave in grid A and the same wave half a cell further on in grid B."""
    z, y, x = np.meshgrid(np.arange(geometry.nz), np.arange(geometry.ny), np.arange(geometry.nx), indexing="ij")
    kx, ky, kz = frequency
    phase = 2 * np.pi * (kx * x / geometry.nx + ky * y / geometry.ny + kz * z / geometry.nz)
    shift = np.pi * (kx / geometry.nx + ky / geometry.ny + kz / geometry.nz)
    return [np.rint(amplitude * pme.INT32_MAX * np.cos(phase + offset)).astype(np.int64) for offset in (0, shift)]


def full_scale_grids(geometry):
    """Planes of 0x7FFFFFFF rows beside planes of 0x80000000 rows, in two different orders."""
    z = np.arange(geometry.nz)[:, None, None] + np.zeros((1, geometry.ny, geometry.nx), dtype=np.int64)
    return [np.where(pattern, pme.INT32_MIN, pme.INT32_MAX).astype(np.int64)
            for pattern in ((z ^ (z >> 1)) & 1, ((z >> 1) & 1) ^ 1)]


# INFLUENCE FUNCTION

def influence_values(geometry, width, peak):
    """Screened Coulomb kernel with cubic B-spline correction, zero at k = 0, in load order."""
    kx, ky, kz = [np.asarray(k, dtype=np.float64) for k in pme.influence_frequencies(geometry)]
    mx, my, mz = kx / geometry.nx, ky / geometry.ny, kz / geometry.nz
    square = mx ** 2 + my ** 2 + mz ** 2
    correction = 1.0
    for m in (mx, my, mz):
        correction = correction / ((2 + np.cos(2 * np.pi * m)) / 3) ** 2
    kernel = np.where(square > 0, np.exp(-np.pi ** 2 * square / width ** 2) / np.where(square > 0, square, 1), 0)
    kernel *= correction
    return kernel * (peak / kernel.max()), (kx, ky, kz)


def realistic_influence(geometry, width, peak):
    return pme.encode_influence(influence_values(geometry, width, peak)[0])


def asymmetric_influence(geometry, width, peak):
    values, (kx, ky, kz) = influence_values(geometry, width, peak)
    skew = 1.2 + 0.5 * np.sin(2 * np.pi * (kx / geometry.nx + 2 * ky / geometry.ny + 3 * kz / geometry.nz))
    return pme.encode_influence(values * skew / 1.7)


def full_scale_influence(geometry, seed):
    generator = np.random.default_rng(seed)
    return pme.MANTISSA_MASK - generator.integers(0, 16, size=geometry.points)


# CASES

def cases():
    sizes = {"w323216": 3, "s161616": 0, "s161616b": 0, "m321632": 5, "m163216": 2, "fullscale": 0, "asym": 4}
    geometry = {name: pme.Geometry(size) for name, size in sizes.items()}
    shared_influence = realistic_influence(geometry["s161616"], 0.6, 1.5)
    return [
        ("w323216", 3, charge_grids(geometry["w323216"], 11), realistic_influence(geometry["w323216"], 0.6, 1.5)),
        ("s161616", 0, charge_grids(geometry["s161616"], 12), shared_influence),
        ("s161616b", 0, charge_grids(geometry["s161616b"], 13), shared_influence),
        ("m321632", 5, charge_grids(geometry["m321632"], 14), realistic_influence(geometry["m321632"], 0.7, 1.2)),
        ("m163216", 2, charge_grids(geometry["m163216"], 15), realistic_influence(geometry["m163216"], 0.65, 1.8)),
        ("fullscale", 0, full_scale_grids(geometry["fullscale"]), full_scale_influence(geometry["fullscale"], 16)),
        ("asym", 4, asymmetric_grids(geometry["asym"], 17), asymmetric_influence(geometry["asym"], 0.6, 1.5)),
    ]


def final_cases():
    """The base's cases, a small charge set, full-scale planes beside small charges either way,
    full-scale rows that saturate the first stage, and a wave whose grids end with different
    exponents."""
    geometry = pme.Geometry(0)
    influence = realistic_influence(geometry, 0.6, 1.5)
    small = charge_grids(geometry, 18, SMALL_CHARGE_SCALE)
    other = charge_grids(geometry, 19, SMALL_CHARGE_SCALE)
    full = full_scale_grids(geometry)
    return cases() + [
        ("small", 0, small, influence),
        ("aligna", 0, [other[0], full[1]], influence),
        ("alignt", 0, [full[0], other[1]], influence),
        ("fullrow", 0, full_row_grids(geometry), full_scale_influence(geometry, 20)),
        ("split", 0, wave_grids(geometry, (4, 0, 0), 0.7), full_scale_influence(geometry, 16)),
    ]


def beat_lines(values):
    words = np.asarray(values, dtype=np.int64).reshape(-1, 8) & 0xFFFFFFFF
    return ["".join("%08x" % word for word in beat[::-1]) for beat in words]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def generate(root, block_scaling=False):
    summary = []
    for name, size, (grid_a, grid_b), influence in (final_cases() if block_scaling else cases()):
        geometry = pme.Geometry(size)
        for grid in (grid_a, grid_b):
            if grid.min() < pme.INT32_MIN or grid.max() > pme.INT32_MAX:
                raise ValueError("%s: a point is out of the 32-bit range" % name)
        result = pme.run(size, grid_a, grid_b, influence, block_scaling=block_scaling)

        # With block scaling only the first forward stage may saturate, and a case that does is
        # not held to the float bound.
        if block_scaling:
            if result.later_saturations:
                raise ValueError("%s saturates after the first stage: %s" % (name, result.later_saturations))
            checked = not result.saturations
        else:
            checked = name != "fullscale"
            if result.saturations and checked:
                raise ValueError("%s saturates: %s" % (name, result.saturations))
        folder = os.path.join(root, name)
        os.makedirs(folder, exist_ok=True)
        info = [size, geometry.points // 8, geometry.points // 4, result.exponent_a, result.exponent_b]
        write_lines(os.path.join(folder, "info.hex"), ["%08x" % (value & 0xFFFFFFFF) for value in info])
        write_lines(os.path.join(folder, "g.hex"), beat_lines(influence))
        write_lines(os.path.join(folder, "grid.hex"), beat_lines(grid_a) + beat_lines(grid_b))
        write_lines(os.path.join(folder, "pot.hex"), beat_lines(result.potential_a) + beat_lines(result.potential_b))
        check = float_check.float_check(size, grid_a, grid_b, influence, block_scaling=block_scaling) if checked else None
        if check and (check.error_a > check.bound_a or check.error_b > check.bound_b):
            raise ValueError("%s fails the float check: %s" % (name, check))
        summary.append((name, geometry.name, sum(result.saturations.values()), check, result))
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", action="store_true",
                        help="the final revision's cases, with block scaling (default folder tests/cases_final)")
    parser.add_argument("--output", help="case folder (default tests/cases)")
    arguments = parser.parse_args()
    root = arguments.output or (FINAL_CASE_ROOT if arguments.final else CASE_ROOT)
    for name, size_name, saturations, check, result in generate(os.path.normpath(root), arguments.final):
        line = "%-10s %-9s saturations %-5d" % (name, size_name, saturations)
        if arguments.final:
            line += " exponents %3d %3d, alignment %2d %2d" % (result.exponent_a, result.exponent_b,
                                                                result.scaling.align_a, result.scaling.align_b)
        if check:
            line += " error %.3g %.3g, bound %.3g %.3g" % check[1:5]
        print(line.rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import math
import sys
from collections import namedtuple

import numpy as np

import pme_model as pme

RHO = math.sqrt(0.5)
ROOT2 = math.sqrt(2.0)

Check = namedtuple("Check", "name error_a error_b bound_a bound_b saturations")


# INDEPENDENT MAPS

def storage_positions(geometry, slice_index):
    """Bank, row, bin and (z, y, x) of every stored bin of a slice in the transposed layout."""
    address = np.repeat(np.arange(geometry.words), 2)
    bin_index = np.tile(np.arange(2), geometry.words)
    bank = np.zeros_like(address)
    for bit in range(geometry.address_bits):
        bank ^= ((address >> bit) & 1) << (bit % 3)
    word_bits = geometry.log_x - 1
    x = 2 * (address % (geometry.nx // 2)) + bin_index
    y = slice_index * (geometry.ny // 8) + (address >> word_bits) % (geometry.ny // 8)
    region = (address >> (word_bits + geometry.log_y - 3)) % 8
    z = region * (geometry.nz // 8) + (address >> (word_bits + geometry.log_y))
    return bank, address >> 3, bin_index, (z, y, x)


def reverse_bits(value, bits):
    return int(format(value, "0%db" % bits)[::-1], 2)


def natural_frequency(geometry, position):
    z, y, x = position
    reverse = np.vectorize(reverse_bits)
    return reverse(z, geometry.log_z), reverse(y, geometry.log_y), reverse(x, geometry.log_x)


def influence_grid(geometry, words):
    """G as real values indexed by natural frequency [kz, ky, kx]."""
    words = np.asarray(words, dtype=np.int64)
    values = np.zeros((geometry.nz, geometry.ny, geometry.nx))
    share = geometry.points // 8
    for slice_index in range(8):
        _, _, _, position = storage_positions(geometry, slice_index)
        for j in range(share):
            e = j & 1
            address = ((j >> 4) << 3) | (((j >> 3) & 1) << 2) | (((j >> 1) & 1) << 1) | ((j >> 2) & 1)
            word = int(words[slice_index * share + j])
            shift = min((word >> 18) & 31, 15)
            stored = 2 * address + e
            kz, ky, kx = (reverse_bits(int(position[0][stored]), geometry.log_z),
                          reverse_bits(int(position[1][stored]), geometry.log_y),
                          reverse_bits(int(position[2][stored]), geometry.log_x))
            values[kz, ky, kx] = (word & 0x3FFFF) * 2.0 ** -(17 + shift)
    return values


# FLOATING-POINT CONVOLUTION

def half_cell_factor(geometry):
    kz, ky, kx = np.meshgrid(np.fft.fftfreq(geometry.nz) * geometry.nz,
                             np.fft.fftfreq(geometry.ny) * geometry.ny,
                             np.fft.fftfreq(geometry.nx) * geometry.nx, indexing="ij")
    return np.exp(-1j * np.pi * (kx / geometry.nx + ky / geometry.ny + kz / geometry.nz))


def reference(size, grid_a, grid_b, words):
    """Interlaced convolution in floating point, in units of the output LSB."""
    geometry = pme.Geometry(size)
    influence = influence_grid(geometry, words)
    phase = half_cell_factor(geometry)
    spectrum_a = np.fft.fftn(np.asarray(grid_a, dtype=np.float64)) / geometry.points
    spectrum_b = np.fft.fftn(np.asarray(grid_b, dtype=np.float64)) / geometry.points
    average = influence * (spectrum_a + phase * spectrum_b) / 2
    return np.fft.ifftn(average).real, np.fft.ifftn(np.conj(phase) * average).real


# ERROR BOUND

def coefficient_error(indices):
    cos, sin = pme.cos_sin(np.asarray(indices))
    exact = np.exp(-2j * np.pi * np.asarray(indices) / 64)
    return float(np.max(np.abs((cos - 1j * sin) / 65536.0 - exact)))


def stage_error(log_half):
    """Coefficient error of a stage, zero where every twiddle is 0 or a power of two."""
    indices = [pme.twiddle_index(i, log_half) for i in range(1 << log_half)]
    cos, sin = pme.cos_sin(np.asarray(indices))
    if set(np.abs(cos)) | set(np.abs(sin)) <= {0, 65536}:
        return 0.0
    return coefficient_error(indices)


def stage_orders(geometry):
    forward = [h for log in (geometry.log_x, geometry.log_y, geometry.log_z) for h in reversed(range(log))]
    inverse = [h for log in (geometry.log_z, geometry.log_y, geometry.log_x) for h in range(log)]
    return forward, inverse


def base_scaling(geometry):
    forward, inverse = stage_orders(geometry)
    return pme.Scaling([[1] * len(forward)] * 2, [[1] * len(inverse)] * 2, 0, 0)


def forward_bound(geometry, norm, shifts=None):
    """Rounding part (max norm), coefficient part (L2 norm) and exact L2 norm after the forward pass."""
    rounding, coefficient_part = 0.0, 0.0
    orders = stage_orders(geometry)[0]
    for log_half, shift in zip(orders, shifts or [1] * len(orders)):
        eta = stage_error(log_half)
        product = RHO if eta > 0 else 0.0
        step = RHO if shift else 0.0
        rounding = 2.0 * rounding / 2 ** shift + step
        rounding = max(rounding, rounding * (1 + eta) + product)
        gain = ROOT2 / 2 ** shift
        coefficient_part = (1 + eta) * gain * coefficient_part + eta * gain * norm
        norm *= gain
    return rounding, coefficient_part, norm


def inverse_bound(geometry, rounding, coefficient_part, norm, shifts):
    for log_half, shift in zip(stage_orders(geometry)[1], shifts):
        eta = stage_error(log_half)
        product = RHO if eta > 0 else 0.0
        rounding = (rounding + (1 + eta) * rounding + product) / 2 ** shift + (RHO if shift else 0.0)
        gain = ROOT2 / 2 ** shift
        coefficient_part = (1 + eta) * gain * coefficient_part + eta * gain * norm
        norm *= gain
    return rounding + coefficient_part


def error_bound(geometry, norm_a, norm_b, influence_max, scaling=None, block_scaling=False):
    """Largest |model - reference| of each grid for a job without saturation, in units of the
    output word (not yet scaled by the exponent)."""
    scaling = scaling or base_scaling(geometry)
    eta = coefficient_error(range(64))
    rounding_a, coefficient_a, spectrum_a = forward_bound(geometry, norm_a, scaling.forward[0])
    rounding_b, coefficient_b, spectrum_b = forward_bound(geometry, norm_b, scaling.forward[1])

    # T is rounded once, at 16 + align_b in its own product, and A by align_a in sub-pass 2.
    t_scale = 2.0 ** -scaling.align_b
    rounding_t = (1 + eta) * rounding_b * t_scale + RHO
    coefficient_t = ((1 + eta) * coefficient_b + eta * spectrum_b) * t_scale
    spectrum_b *= t_scale

    a_scale = 2.0 ** -scaling.align_a
    rounding_a = rounding_a * a_scale + (RHO if scaling.align_a else 0.0)
    coefficient_a *= a_scale
    spectrum_a *= a_scale

    influence_gain = influence_max / 2 if block_scaling else influence_max
    rounding_u = influence_gain * ((rounding_a + rounding_t) / 2 + RHO) + RHO
    coefficient_u = influence_gain * (coefficient_a + coefficient_t) / 2
    spectrum_u = influence_gain * (spectrum_a + spectrum_b) / 2

    rounding_v = (1 + eta) * rounding_u + RHO
    coefficient_v = (1 + eta) * coefficient_u + eta * spectrum_u

    return (inverse_bound(geometry, rounding_u, coefficient_u, spectrum_u, scaling.inverse[0]),
            inverse_bound(geometry, rounding_v, coefficient_v, spectrum_u, scaling.inverse[1]))


# CHECKS

def float_check(size, grid_a, grid_b, words, lanes=2, block_scaling=False):
    """Largest error and bound of each grid in units of the reference's output, which is the
    potential divided by 2^(lx + ly + lz), so that both revisions compare on one scale."""
    geometry = pme.Geometry(size)
    result = pme.run(size, grid_a, grid_b, words, lanes, block_scaling)
    expected_a, expected_b = reference(size, grid_a, grid_b, words)
    norm_a = float(np.linalg.norm(np.asarray(grid_a, dtype=np.float64)))
    norm_b = float(np.linalg.norm(np.asarray(grid_b, dtype=np.float64)))
    bounds = error_bound(geometry, norm_a, norm_b, float(influence_grid(geometry, words).max()),
                         result.scaling, block_scaling)
    errors = []
    for index, (potential, exponent, expected) in enumerate(((result.potential_a, result.exponent_a, expected_a),
                                                            (result.potential_b, result.exponent_b, expected_b))):
        scale = 2.0 ** (exponent - geometry.stages)
        errors.append((float(np.max(np.abs(pme.beats_to_grid(geometry, potential) * scale - expected))),
                       bounds[index] * scale))
    return Check(geometry.name, errors[0][0], errors[1][0], errors[0][1], errors[1][1],
                 sum(result.saturations.values()))


def dft_matrix(length):
    index = np.arange(length)
    return np.exp(-2j * np.pi * np.outer(index, index) / length)


def spectrum_check(size, grid_a, grid_b, lanes=2, block_scaling=False):
    """Forward result as stored after the z pass, scaled by its forward shifts, against a direct 3D DFT."""
    geometry = pme.Geometry(size)
    engine = pme.Engine(size, lanes, block_scaling)
    commands = pme.job_commands(geometry)
    for command in commands[:[c.operation for c in commands].index("spectral1")]:
        engine.execute(command, grid_a, grid_b)

    errors, bounds = [], []
    for grid, points in enumerate((grid_a, grid_b)):
        points = np.asarray(points, dtype=np.float64)
        direct = np.einsum("zyx,cz,by,ax->cba", points, dft_matrix(geometry.nz),
                           dft_matrix(geometry.ny), dft_matrix(geometry.nx), optimize=True)
        stored = np.zeros(direct.shape, dtype=complex)
        for slice_index in range(8):
            bank, row, bin_index, position = storage_positions(geometry, slice_index)
            value = (engine.real[slice_index, grid, bank, row, bin_index]
                     + 1j * engine.imag[slice_index, grid, bank, row, bin_index])
            stored[natural_frequency(geometry, position)] = value
        shifts = engine.forward_shifts[grid]
        scale = 2.0 ** (sum(shifts) - geometry.stages)
        errors.append(float(np.max(np.abs(stored * scale - direct / geometry.points))))
        rounding, coefficient_part, _ = forward_bound(geometry, float(np.linalg.norm(points)), shifts)
        bounds.append((rounding + coefficient_part) * scale)
    return Check(geometry.name, errors[0], errors[1], bounds[0], bounds[1], sum(engine.saturations.values()))


# RANDOM JOBS

def random_job(size, seed):
    geometry = pme.Geometry(size)
    generator = np.random.default_rng(seed)
    shape = (geometry.nz, geometry.ny, geometry.nx)
    grid_a = generator.integers(-(1 << 29), 1 << 29, size=shape)
    grid_b = generator.integers(-(1 << 29), 1 << 29, size=shape)
    values = generator.uniform(0.0, 2.0, size=geometry.points) * np.exp2(-generator.integers(0, 4, size=geometry.points))
    return grid_a, grid_b, pme.encode_influence(values)


def asymmetric_grid(geometry, seed):
    generator = np.random.default_rng(seed)
    z, y, x = np.meshgrid(np.arange(geometry.nz), np.arange(geometry.ny), np.arange(geometry.nx), indexing="ij")
    ramp = (x * 3 + y * 5 * geometry.nx + z * 7 * geometry.nx * geometry.ny) << 12
    grid = ramp + generator.integers(-(1 << 26), 1 << 26, size=ramp.shape)
    grid[geometry.nz - 3, 2, geometry.nx - 5] += 1 << 29
    return grid


def main():
    failures = 0
    print("%-9s %-6s %-6s %12s %12s %12s %12s" % ("size", "rev", "check", "error A", "bound A", "error B", "bound B"))
    for size in range(8):
        geometry = pme.Geometry(size)
        for revision, block_scaling in (("base", False), ("final", True)):
            checks = [("float", float_check(size, *random_job(size, 100 + seed), block_scaling=block_scaling))
                      for seed in range(2)]
            checks.append(("dft", spectrum_check(size, asymmetric_grid(geometry, 200 + size),
                                                 asymmetric_grid(geometry, 300 + size), block_scaling=block_scaling)))
            for label, check in checks:
                good = check.error_a <= check.bound_a and check.error_b <= check.bound_b and check.saturations == 0
                failures += not good
                print("%-9s %-6s %-6s %12.4g %12.4g %12.4g %12.4g%s" % (
                    check.name, revision, label, check.error_a, check.bound_a, check.error_b, check.bound_b,
                    "" if good else "  FAIL (%d saturations)" % check.saturations))
    print("float check: %d failed" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

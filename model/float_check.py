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


def forward_bound(geometry, norm):
    """Rounding part (max norm), coefficient part (L2 norm) and exact L2 norm after the forward pass."""
    rounding, coefficient_part = 0.0, 0.0
    for log_half in stage_orders(geometry)[0]:
        eta = stage_error(log_half)
        product = RHO if eta > 0 else 0.0
        rounding = max(rounding + RHO, (rounding + RHO) * (1 + eta) + product)
        coefficient_part = (1 + eta) / ROOT2 * coefficient_part + eta * norm / ROOT2
        norm /= ROOT2
    return rounding, coefficient_part, norm


def inverse_bound(geometry, rounding, coefficient_part, norm):
    for log_half in stage_orders(geometry)[1]:
        eta = stage_error(log_half)
        product = RHO if eta > 0 else 0.0
        rounding = (rounding + (1 + eta) * rounding + product) / 2 + RHO
        coefficient_part = (1 + eta) / ROOT2 * coefficient_part + eta * norm / ROOT2
        norm /= ROOT2
    return rounding + coefficient_part


def error_bound(geometry, norm_a, norm_b, influence_max):
    """Largest |model - reference| of each grid, in output LSB, for a job without saturation."""
    eta = coefficient_error(range(64))
    rounding_a, coefficient_a, spectrum_a = forward_bound(geometry, norm_a)
    rounding_b, coefficient_b, spectrum_b = forward_bound(geometry, norm_b)

    rounding_t = (1 + eta) * rounding_b + RHO
    coefficient_t = (1 + eta) * coefficient_b + eta * spectrum_b

    rounding_u = influence_max * ((rounding_a + rounding_t) / 2 + RHO) + RHO
    coefficient_u = influence_max * (coefficient_a + coefficient_t) / 2
    spectrum_u = influence_max * (spectrum_a + spectrum_b) / 2

    rounding_v = (1 + eta) * rounding_u + RHO
    coefficient_v = (1 + eta) * coefficient_u + eta * spectrum_u

    return (inverse_bound(geometry, rounding_u, coefficient_u, spectrum_u),
            inverse_bound(geometry, rounding_v, coefficient_v, spectrum_u))


# CHECKS

def float_check(size, grid_a, grid_b, words, lanes=2):
    geometry = pme.Geometry(size)
    result = pme.run(size, grid_a, grid_b, words, lanes)
    expected_a, expected_b = reference(size, grid_a, grid_b, words)
    model_a = pme.beats_to_grid(geometry, result.potential_a)
    model_b = pme.beats_to_grid(geometry, result.potential_b)
    norm_a = float(np.linalg.norm(np.asarray(grid_a, dtype=np.float64)))
    norm_b = float(np.linalg.norm(np.asarray(grid_b, dtype=np.float64)))
    bound_a, bound_b = error_bound(geometry, norm_a, norm_b, float(influence_grid(geometry, words).max()))
    return Check(geometry.name, float(np.max(np.abs(model_a - expected_a))),
                 float(np.max(np.abs(model_b - expected_b))), bound_a, bound_b,
                 sum(result.saturations.values()))


def dft_matrix(length):
    index = np.arange(length)
    return np.exp(-2j * np.pi * np.outer(index, index) / length)


def spectrum_check(size, grid_a, grid_b, lanes=2):
    """Forward result as stored after the z pass against a direct 3D DFT."""
    geometry = pme.Geometry(size)
    engine = pme.Engine(size, lanes)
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
        errors.append(float(np.max(np.abs(stored - direct / geometry.points))))
        rounding, coefficient_part, _ = forward_bound(geometry, float(np.linalg.norm(points)))
        bounds.append(rounding + coefficient_part)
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
    print("%-9s %-8s %12s %12s %12s %12s" % ("size", "check", "error A", "bound A", "error B", "bound B"))
    for size in range(8):
        geometry = pme.Geometry(size)
        checks = [("float", float_check(size, *random_job(size, 100 + seed))) for seed in range(2)]
        checks.append(("dft", spectrum_check(size, asymmetric_grid(geometry, 200 + size),
                                             asymmetric_grid(geometry, 300 + size))))
        for label, check in checks:
            good = check.error_a <= check.bound_a and check.error_b <= check.bound_b and check.saturations == 0
            failures += not good
            print("%-9s %-8s %12.2f %12.2f %12.2f %12.2f%s" % (
                check.name, label, check.error_a, check.bound_a, check.error_b, check.bound_b,
                "" if good else "  FAIL (%d saturations)" % check.saturations))
    print("float check: %d failed" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

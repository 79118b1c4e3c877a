import math
from collections import Counter, namedtuple

import numpy as np

SLICES = 8
BANKS = 8
INFLUENCE_BANKS = 4
ROWS = 256
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
MANTISSA_MASK = (1 << 18) - 1
MAX_ADDRESS_BITS = 11

QUARTER_WAVE = np.array(
    [math.floor(65536 * math.cos(2 * math.pi * k / 64) + 0.5) for k in range(17)],
    dtype=np.int64)

ALL_SLICES = np.arange(SLICES)[:, None]
BINS = np.arange(2)

Command = namedtuple("Command", "operation grid axis log_half inverse pass_index")
Result = namedtuple("Result", "potential_a potential_b exponent_a exponent_b saturations scaling later_saturations")

# Shifts a job used: forward and inverse stage shifts of each grid in command order, and the
# alignment of A (in sub-pass 2) and of T (in sub-pass 1).
Scaling = namedtuple("Scaling", "forward inverse align_a align_b")


# COEFFICIENTS

def cos_sin(u):
    u = np.asarray(u, dtype=np.int64) & 63
    quadrant = u >> 4
    near = QUARTER_WAVE[u & 15]
    far = QUARTER_WAVE[16 - (u & 15)]
    cos = np.choose(quadrant, [near, -far, -near, far])
    sin = np.choose(quadrant, [far, near, -far, -near])
    return cos, sin


def coefficient(u):
    cos, sin = cos_sin(u)
    return cos, -sin


def twiddle_index(position, log_half):
    half = 1 << log_half
    return (position % half) * (32 >> log_half)


# BITS AND BANKS

def bank_of(address):
    address = np.asarray(address, dtype=np.int64)
    bank = np.zeros_like(address)
    for bit in range(MAX_ADDRESS_BITS):
        bank ^= ((address >> bit) & 1) << (bit % 3)
    return bank


def influence_bank(address):
    return (((address >> 2) & 1) << 1) | (address & 1)


def influence_field(address, bin_index):
    return 2 * ((address >> 1) & 1) + bin_index


def spread(value, positions):
    address = np.zeros_like(value)
    for index, position in enumerate(positions):
        address |= ((value >> index) & 1) << position
    return address


def place_free_bits(base, free_bits, bank_bits):
    # Free bits have distinct residues mod 3, so each one sets exactly one bank bit.
    partial = bank_of(base)
    address = base.copy()
    for bit, target in zip(free_bits, bank_bits):
        address |= ((target ^ (partial >> (bit % 3))) & 1) << bit
    return address


def bit_reverse(value, bits):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    for bit in range(bits):
        result |= ((value >> bit) & 1) << (bits - 1 - bit)
    return result


def signed_index(index, bits):
    return np.where(index >= (1 << (bits - 1)), index - (1 << bits), index)


# BLOCK SCALING

def scale_class(*parts):
    """2 if a part reaches bit 30, 1 if one reaches bit 29, else 0 (the two scale_flag bits)."""
    top = bottom = False
    for part in parts:
        part = np.asarray(part)
        top = top or bool(np.any((part >= 1 << 30) | (part < -(1 << 30))))
        bottom = bottom or bool(np.any((part >= 1 << 29) | (part < -(1 << 29))))
    return 2 if top else int(bottom)


# GEOMETRY

class Geometry:
    def __init__(self, size):
        self.size = size
        self.log_x = 5 if size & 1 else 4
        self.log_y = 5 if size & 2 else 4
        self.log_z = 5 if size & 4 else 4
        self.nx = 1 << self.log_x
        self.ny = 1 << self.log_y
        self.nz = 1 << self.log_z
        self.points = self.nx * self.ny * self.nz
        self.stages = self.log_x + self.log_y + self.log_z
        self.planes = self.nz // 8
        self.plane_bits = self.log_z - 3
        self.region_rows = self.ny // 8
        self.word_bits = self.log_x - 1
        self.address_bits = self.word_bits + self.log_y + self.plane_bits
        self.words = 1 << self.address_bits
        self.region_shift = self.word_bits + self.log_y - 3
        self.plane_shift = self.word_bits + self.log_y

    @property
    def name(self):
        return "%dx%dx%d" % (self.nx, self.ny, self.nz)

    def flip_bit(self, axis, log_half):
        if axis == 0:
            return None if log_half == 0 else log_half - 1
        if axis == 1:
            return self.word_bits + log_half
        if log_half < self.plane_bits:
            return self.plane_shift + log_half
        return self.region_shift + log_half - self.plane_bits

    def axis_position(self, axis, address, bin_index):
        if axis == 0:
            return 2 * (address & ((1 << self.word_bits) - 1)) + bin_index
        if axis == 1:
            return (address >> self.word_bits) & (self.ny - 1)
        region = (address >> self.region_shift) & 7
        return (region << self.plane_bits) | (address >> self.plane_shift)

    def frequencies(self, slice_index, address, bin_index):
        x = self.axis_position(0, address, bin_index)
        y = slice_index * self.region_rows + ((address >> self.word_bits) & (self.region_rows - 1))
        z = self.axis_position(2, address, bin_index)
        return (signed_index(bit_reverse(x, self.log_x), self.log_x),
                signed_index(bit_reverse(y, self.log_y), self.log_y),
                signed_index(bit_reverse(z, self.log_z), self.log_z))

    def phase_index(self, slice_index, address, bin_index):
        kx, ky, kz = self.frequencies(slice_index, address, bin_index)
        return (kx * (32 // self.nx) + ky * (32 // self.ny) + kz * (32 // self.nz)) % 64


# TRAVERSALS

def fft_stream(geometry, flip, lanes):
    if lanes not in (1, 2):
        raise ValueError("the traversal serves one or two lanes")
    n = geometry.address_bits
    t = np.arange(geometry.words // lanes, dtype=np.int64)
    follow = (flip + 1) % 3
    lane_bit_position = (flip + 2) % 3
    free = (flip, follow, lane_bit_position)
    base = spread(t >> 2, [bit for bit in range(n) if bit not in free])
    streams = []
    for lane in range(lanes):
        lane_bit = np.full_like(t, lane) if lanes == 2 else (t >> (n - 1)) & 1
        streams.append(place_free_bits(base, free, (t & 1, (t >> 1) & 1, lane_bit)))
    return np.stack(streams)


def spectral_stream(geometry, lanes):
    if lanes not in (1, 2):
        raise ValueError("the traversal serves one or two lanes")
    n = geometry.address_bits
    t = np.arange(2 * geometry.words // lanes, dtype=np.int64)
    base = spread(t >> 2, [bit for bit in range(n) if bit not in (1, 2)])
    streams = []
    for lane in range(lanes):
        lane_bit = np.full_like(t, lane) if lanes == 2 else (t >> n) & 1
        streams.append(place_free_bits(base, (1, 2), ((t >> 1) & 1, lane_bit)))
    return np.stack(streams)


def transpose_stream(geometry, slice_index, round_index):
    k = np.arange(geometry.words // 8, dtype=np.int64)
    region = [geometry.region_shift + bit for bit in range(3)]
    upper = [bit for bit in range(3, geometry.address_bits) if bit not in region]
    rest = spread(k >> 3, upper)
    reference = place_free_bits(rest | (round_index << geometry.region_shift), (0, 1, 2),
                                (k & 1, (k >> 1) & 1, (k >> 2) & 1))
    return rest | ((slice_index ^ round_index) << geometry.region_shift) | (reference & 7)


def load_map(geometry):
    """Slice and the four word addresses of every beat of one grid, in port order."""
    index = np.arange(geometry.points // 8, dtype=np.int64)
    per_row = geometry.nx // 8
    w = index % per_row
    y = (index // per_row) % geometry.ny
    z = index // (per_row * geometry.ny)
    base = ((z % geometry.planes) << geometry.plane_shift) | (y << geometry.word_bits) | (4 * w)
    return z // geometry.planes, base[:, None] + np.arange(4)


def influence_placement(stream_index):
    """Spectrum word and bin of each value of a slice's share of G."""
    j = np.asarray(stream_index, dtype=np.int64)
    address = ((j >> 4) << 3) | (((j >> 3) & 1) << 2) | (((j >> 1) & 1) << 1) | ((j >> 2) & 1)
    return address, j & 1


# JOB

def job_commands(geometry):
    commands = [Command("load", None, None, None, False, 0)]

    def stages(axis, log_length, inverse, pass_index):
        order = range(log_length) if inverse else reversed(range(log_length))
        for log_half in order:
            for grid in (0, 1):
                commands.append(Command("fft", grid, axis, log_half, inverse, pass_index))

    stages(0, geometry.log_x, False, 1)
    stages(1, geometry.log_y, False, 1)
    commands += [Command("transpose", grid, None, None, False, 2) for grid in (0, 1)]
    stages(2, geometry.log_z, False, 3)
    commands += [Command("spectral%d" % step, None, None, None, False, 4) for step in (1, 2, 3)]
    stages(2, geometry.log_z, True, 5)
    commands += [Command("transpose", grid, None, None, True, 6) for grid in (0, 1)]
    stages(1, geometry.log_y, True, 7)
    stages(0, geometry.log_x, True, 7)
    commands.append(Command("unload", None, None, None, True, 8))
    return commands


def rnd(value, shift):
    shift = np.asarray(shift, dtype=np.int64)
    half = np.where(shift > 0, np.int64(1) << np.maximum(shift - 1, 0), 0)
    return (value + half) >> shift


class Engine:
    def __init__(self, size, lanes=2, block_scaling=False):
        self.geometry = Geometry(size)
        self.lanes = lanes
        self.block_scaling = block_scaling
        self.real = np.zeros((SLICES, 2, BANKS, ROWS, 2), dtype=np.int64)
        self.imag = np.zeros_like(self.real)
        self.influence = np.zeros((SLICES, INFLUENCE_BANKS, ROWS, 4), dtype=np.int64)
        self.saturations = Counter()
        self.unloaded = [None, None]
        self.start_job()

    def start_job(self):
        self.forward_shifts = [[], []]
        self.inverse_shifts = [[], []]
        self.classes = [0, 0]
        self.alignment = (0, 0)
        self.later_saturations = Counter()
        self.first_stage = False

    # ARITHMETIC

    def saturate(self, value, operation):
        over = int(np.count_nonzero((value > INT32_MAX) | (value < INT32_MIN)))
        if over:
            self.saturations[operation] += over
            if not self.first_stage:
                self.later_saturations[operation] += over
        return np.clip(value, INT32_MIN, INT32_MAX)

    def halve(self, x, operation, shift=1):
        return self.saturate(rnd(x[0], shift), operation), self.saturate(rnd(x[1], shift), operation)

    def multiply(self, x, w, shift, operation):
        real = x[0] * w[0] - x[1] * w[1]
        imag = x[0] * w[1] + x[1] * w[0]
        return (self.saturate(rnd(real, shift), operation),
                self.saturate(rnd(imag, shift), operation))

    def dif(self, a, b, u, shift):
        upper = self.halve((a[0] + b[0], a[1] + b[1]), "dif sum", shift)
        difference = self.halve((a[0] - b[0], a[1] - b[1]), "dif difference", shift)
        return upper, self.multiply(difference, coefficient(u), 16, "dif twiddle")

    def dit(self, a, b, u, shift):
        t = self.multiply(b, cos_sin(u), 16, "dit twiddle")
        return (self.halve((a[0] + t[0], a[1] + t[1]), "dit sum", shift),
                self.halve((a[0] - t[0], a[1] - t[1]), "dit difference", shift))

    # MEMORY

    def read(self, slices, grid, address):
        bank = bank_of(address)
        row = address >> 3
        return self.real[slices, grid, bank, row], self.imag[slices, grid, bank, row]

    def write(self, slices, grid, address, real, imag):
        bank = bank_of(address)
        row = address >> 3
        self.real[slices, grid, bank, row] = real
        self.imag[slices, grid, bank, row] = imag

    # PHASES

    def load(self, grid_a, grid_b):
        slices, address = load_map(self.geometry)
        for grid, points in enumerate((grid_a, grid_b)):
            real = np.asarray(points, dtype=np.int64).reshape(-1, 4, 2)
            self.write(slices[:, None], grid, address, real, np.zeros_like(real))

    def load_influence(self, words):
        share = np.asarray(words, dtype=np.int64).reshape(SLICES, -1) & 0xFFFFFFFF
        address, bin_index = influence_placement(np.arange(share.shape[1]))
        self.influence[ALL_SLICES, influence_bank(address), address >> 3,
                       influence_field(address, bin_index)] = share

    def stage_shift(self, grid, inverse):
        """Right shift of a stage: the class of the grid's last lane results, 1 without block scaling."""
        if not self.block_scaling:
            return 1
        if not inverse and not self.forward_shifts[grid]:
            return 1
        return self.classes[grid]

    def fft_stage(self, grid, axis, log_half, inverse):
        geometry = self.geometry
        flip = geometry.flip_bit(axis, log_half)
        stream = fft_stream(geometry, 0 if flip is None else flip, self.lanes)
        butterfly = self.dit if inverse else self.dif
        shift = self.stage_shift(grid, inverse)
        self.first_stage = not inverse and not self.forward_shifts[grid]

        if flip is None:
            address = stream.reshape(-1)
            real, imag = self.read(ALL_SLICES, grid, address)
            a, b = butterfly((real[..., 0], imag[..., 0]), (real[..., 1], imag[..., 1]), 0, shift)
            real = np.stack((a[0], b[0]), axis=-1)
            imag = np.stack((a[1], b[1]), axis=-1)
            self.write(ALL_SLICES, grid, address, real, imag)
        else:
            lower = np.minimum(stream[:, 0::2], stream[:, 1::2]).reshape(-1)
            upper = lower | (1 << flip)
            lower_real, lower_imag = self.read(ALL_SLICES, grid, lower)
            upper_real, upper_imag = self.read(ALL_SLICES, grid, upper)
            u = twiddle_index(geometry.axis_position(axis, lower[:, None], BINS), log_half)
            a, b = butterfly((lower_real, lower_imag), (upper_real, upper_imag), u, shift)
            self.write(ALL_SLICES, grid, lower, a[0], a[1])
            self.write(ALL_SLICES, grid, upper, b[0], b[1])

        self.classes[grid] = scale_class(a[0], a[1], b[0], b[1])
        (self.inverse_shifts if inverse else self.forward_shifts)[grid].append(shift)
        self.first_stage = False

    def transpose(self, grid):
        for round_index in range(8):
            address = np.stack([transpose_stream(self.geometry, s, round_index)
                                for s in range(SLICES)])
            real, imag = self.read(ALL_SLICES, grid, address)
            source = np.arange(SLICES) ^ round_index
            self.write(ALL_SLICES, grid, address, real[source], imag[source])

    def spectral(self, step):
        geometry = self.geometry
        address = spectral_stream(geometry, self.lanes)[:, 0::2].reshape(-1)[:, None]
        cos, sin = cos_sin(geometry.phase_index(ALL_SLICES[..., None], address, BINS))
        words = address[:, 0]

        if step == 1:
            # With block scaling T is rounded to the common scale in its own product, so the
            # grid with fewer forward shifts pays one rounding, not two.
            extra = 0
            if self.block_scaling:
                self.alignment = self.alignment_shifts()
                extra = self.alignment[1]
            b = self.read(ALL_SLICES, 1, words)
            result = self.multiply(b, (-cos, sin), 16 + extra, "phase")
            grid = 1
        elif step == 2:
            a = self.read(ALL_SLICES, 0, words)
            t = self.read(ALL_SLICES, 1, words)

            # A is rounded to the common scale here, and the influence product shifts one bit
            # more, because G reaches 2.
            extra = 0
            if self.block_scaling:
                a = tuple(rnd(part, self.alignment[0]) for part in a)
                extra = 1

            average = self.halve((a[0] - t[0], a[1] - t[1]), "average")
            word = self.influence[ALL_SLICES[..., None], influence_bank(address), address >> 3,
                                  influence_field(address, BINS)]
            mantissa = word & MANTISSA_MASK
            shift = np.minimum((word >> 18) & 31, 15)
            result = self.multiply(average, (mantissa, np.zeros_like(mantissa)), 17 + extra + shift, "influence")
            grid = 0
        else:
            a = self.read(ALL_SLICES, 0, words)
            result = self.multiply(a, (cos, sin), 16, "phase")
            grid = 1
        self.write(ALL_SLICES, grid, words, *result)
        self.classes[grid] = scale_class(*result)

    def unload(self):
        slices, address = load_map(self.geometry)
        for grid in (0, 1):
            real, _ = self.read(slices[:, None], grid, address)
            self.unloaded[grid] = real.reshape(-1, 8).astype(np.int32)

    def execute(self, command, grid_a=None, grid_b=None):
        operation = command.operation
        if operation == "load":
            self.start_job()
            self.load(grid_a, grid_b)
        elif operation == "fft":
            self.fft_stage(command.grid, command.axis, command.log_half, command.inverse)
        elif operation == "transpose":
            self.transpose(command.grid)
        elif operation.startswith("spectral"):
            self.spectral(int(operation[-1]))
        elif operation == "unload":
            self.unload()

    def alignment_shifts(self):
        difference = sum(self.forward_shifts[0]) - sum(self.forward_shifts[1])
        return max(-difference, 0), max(difference, 0)

    def averaged_exponent(self):
        return max(sum(shifts) for shifts in self.forward_shifts) + int(self.block_scaling)

    def exponent(self, grid):
        return self.averaged_exponent() + sum(self.inverse_shifts[grid]) - len(self.inverse_shifts[grid])

    def scaling(self):
        return Scaling([list(s) for s in self.forward_shifts], [list(s) for s in self.inverse_shifts],
                       *self.alignment)


# ENTRY POINTS

def run(size, grid_a, grid_b, influence_words, lanes=2, block_scaling=False):
    """Potential-out beats of both grids and their exponents for one job."""
    engine = Engine(size, lanes, block_scaling)
    engine.load_influence(influence_words)
    for command in job_commands(engine.geometry):
        engine.execute(command, grid_a, grid_b)
    return Result(engine.unloaded[0], engine.unloaded[1], engine.exponent(0), engine.exponent(1),
                  dict(engine.saturations), engine.scaling(), dict(engine.later_saturations))


def grid_beats(grid):
    return np.asarray(grid, dtype=np.int64).reshape(-1, 8)


def beats_to_grid(geometry, beats):
    return np.asarray(beats).reshape(geometry.nz, geometry.ny, geometry.nx)


def influence_frequencies(geometry):
    """Signed frequency indices of every G value, in load order."""
    share = geometry.points // SLICES
    address, bin_index = influence_placement(np.arange(share))
    slices = np.repeat(np.arange(SLICES), share)
    return geometry.frequencies(slices, np.tile(address, SLICES), np.tile(bin_index, SLICES))


def encode_influence(values):
    """G words for real values in [0, 2), each with the largest shift that holds it."""
    values = np.asarray(values, dtype=np.float64)
    if np.any(values < 0) or np.any(values >= 2):
        raise ValueError("G values must lie in [0, 2)")
    mantissa = np.minimum(np.floor(values * 2.0 ** 17 + 0.5).astype(np.int64), MANTISSA_MASK)
    shift = np.zeros(values.shape, dtype=np.int64)
    for candidate in range(1, 16):
        scaled = np.floor(values * 2.0 ** (17 + candidate) + 0.5).astype(np.int64)
        fits = scaled <= MANTISSA_MASK
        mantissa = np.where(fits, scaled, mantissa)
        shift = np.where(fits, candidate, shift)
    return (shift << 18) | mantissa


def decode_influence(words):
    words = np.asarray(words, dtype=np.int64)
    shift = np.minimum((words >> 18) & 31, 15)
    return (words & MANTISSA_MASK) * np.exp2(-(17.0 + shift))

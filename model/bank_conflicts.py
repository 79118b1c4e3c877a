#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

import numpy as np

import pme_model as pme

READ, WRITE, INFLUENCE_READ, INFLUENCE_WRITE = range(4)
INFLUENCE_GRID = 2
LATENCIES = range(10, 31, 4)
TRANSPOSE_LATENCIES = [latency for latency in range(5, 41) if latency % 8]
KINDS = ("bank", "read bus", "write bus", "G bank", "G bus", "order")


def naive_fft_stream(geometry, flip, lanes):
    """Pairs in ascending address order, split between the lanes in halves."""
    lower = np.array([a for a in range(geometry.words) if not (a >> flip) & 1], dtype=np.int64)
    pairs = lower.reshape(lanes, -1)
    return np.stack([np.stack((lane, lane | (1 << flip)), axis=-1).reshape(-1) for lane in pairs])


class Replay:
    """Accesses of one slice, cycle by cycle, over a sequence of commands."""

    def __init__(self, geometry, lanes, latency, transpose_latency, slice_index, naive=False):
        self.geometry = geometry
        self.lanes = lanes
        self.latency = latency
        self.transpose_latency = transpose_latency
        self.slice_index = slice_index
        self.naive = naive
        self.bank = (lambda address: address & 7) if naive else pme.bank_of
        self.blocks = []

    # ACCESSES OF ONE COMMAND

    def accesses(self, command):
        geometry = self.geometry
        operation = command.operation
        found = []

        def add(cycle, grid, address, kind):
            cycle, address = np.broadcast_arrays(cycle, address)
            found.append((cycle.reshape(-1), np.full(cycle.size, grid), address.reshape(-1),
                          np.full(cycle.size, kind)))

        if operation == "influence":
            share = geometry.points // 64
            beats = np.arange(share)[:, None]
            address, bin_index = pme.influence_placement(beats * 8 + np.arange(8))
            word = pme.influence_bank(address) * pme.ROWS + (address >> 3)
            add(self.slice_index * share + beats, INFLUENCE_GRID, word[:, [0, 4]], INFLUENCE_WRITE)

        elif operation in ("load", "unload"):
            slices, address = pme.load_map(geometry)
            mine = np.flatnonzero(slices == self.slice_index)
            for grid in (0, 1):
                cycle = grid * len(slices) + mine[:, None]
                add(cycle, grid, address[mine], WRITE if operation == "load" else READ)

        elif operation == "fft":
            flip = geometry.flip_bit(command.axis, command.log_half)
            stream_function = naive_fft_stream if self.naive else pme.fft_stream
            stream = stream_function(geometry, 0 if flip is None else flip, self.lanes)
            t = np.arange(stream.shape[1])
            add(t, command.grid, stream, READ)
            add(t + self.latency, command.grid, stream, WRITE)

        elif operation == "transpose":
            address = np.concatenate([pme.transpose_stream(geometry, self.slice_index, r) for r in range(8)])
            t = np.arange(len(address))
            add(t, command.grid, address, READ)
            add(t + self.transpose_latency, command.grid, address, WRITE)

        elif operation.startswith("spectral"):
            stream = pme.spectral_stream(geometry, self.lanes)
            t = np.arange(stream.shape[1])
            first = t[0::2]
            words = stream[:, 0::2]
            step = int(operation[-1])
            source, target = {1: (1, 1), 2: (0, 0), 3: (0, 1)}[step]
            add(first, source, words, READ)
            add(first + self.latency, target, words, WRITE)
            if step == 2:
                add(t[1::2], 1, stream[:, 1::2], READ)
                fetch = stream[:, 0::4]
                add(t[0::4], INFLUENCE_GRID, pme.influence_bank(fetch) * pme.ROWS + (fetch >> 3), INFLUENCE_READ)

        return [np.concatenate(column) for column in zip(*found)]

    # COMMAND SEQUENCE

    def play(self, commands):
        previous = None
        for index, command in enumerate(commands):
            cycle, grid, address, kind = self.accesses(command)
            back_to_back = (previous is not None and command.operation == "fft"
                            and previous[0].operation == "fft"
                            and previous[0].pass_index == command.pass_index
                            and previous[0].grid != command.grid)
            if previous is None:
                start = 0
            elif back_to_back:
                start = previous[1] + previous[2] + 1
            else:
                start = previous[3] + 1
            reads = (kind == READ) | (kind == INFLUENCE_READ)
            last_read = int(cycle[reads].max()) if reads.any() else -1
            self.blocks.append((cycle + start, grid, address, kind, np.full(len(cycle), index)))
            previous = (command, start, last_read, start + int(cycle.max()))
        return previous[3] + 1

    # COUNTS

    def counts(self):
        cycle, grid, address, kind, order = [np.concatenate(column) for column in zip(*self.blocks)]
        spectra = kind <= WRITE
        bank = np.where(spectra, self.bank(address), address // pme.ROWS)

        def excess(mask, key):
            _, number = np.unique(key[mask], return_counts=True)
            return int(np.sum(number - 1))

        result = Counter()
        result["bank"] = excess(spectra, (cycle * 2 + grid) * 8 + bank)
        result["read bus"] = excess(kind == READ, cycle * 8 + bank)
        result["write bus"] = excess(kind == WRITE, cycle * 8 + bank)
        result["G bank"] = excess(~spectra, cycle * 4 + bank)

        # G banks 0 and 3 share one pin channel's buses, and so do banks 1 and 2.
        influence_pair = (bank ^ (bank >> 1)) & 1
        result["G bus"] = excess(~spectra, (cycle * 2 + influence_pair) * 4 + kind)

        # A word must see its commands in order, and within one command its reads before its write.
        rank = order * 2 + ((kind == WRITE) | (kind == INFLUENCE_WRITE))
        word = grid * 4096 + address
        sequence = np.lexsort((rank, cycle, word))
        same_word = word[sequence][1:] == word[sequence][:-1]
        result["order"] = int(np.count_nonzero(same_word & (np.diff(rank[sequence]) < 0)))
        return result


def job(geometry):
    influence = pme.Command("influence", None, None, None, False, -1)
    return [influence] + pme.job_commands(geometry)


def transposes(geometry):
    return [command for command in pme.job_commands(geometry) if command.operation == "transpose"][:2]


def sweep(sizes=range(8), naive=False):
    """Conflict counts over every job phase, lane count and latency, by size."""
    table = {}
    for size in sizes:
        geometry = pme.Geometry(size)
        total = Counter()
        replays = 0
        combination = 0
        for lanes in (2, 1):
            for latency in LATENCIES:
                replay = Replay(geometry, lanes, latency, TRANSPOSE_LATENCIES[combination % len(TRANSPOSE_LATENCIES)],
                                combination % 8, naive)
                replay.play(job(geometry))
                total.update(replay.counts())
                replays += 1
                combination += 1
        for transpose_latency in TRANSPOSE_LATENCIES:
            for slice_index in range(8):
                replay = Replay(geometry, 2, LATENCIES[0], transpose_latency, slice_index, naive)
                replay.play(transposes(geometry))
                total.update(replay.counts())
                replays += 1
        table[geometry.name] = (replays, total)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--naive", action="store_true",
                        help="replay with bank = address mod 8 and pairs in ascending order")
    arguments = parser.parse_args()

    table = sweep(naive=arguments.naive)
    print("%-9s %8s" % ("size", "replays") + "".join("%11s" % kind for kind in KINDS))
    grand = Counter()
    for name, (replays, total) in table.items():
        grand.update(total)
        print("%-9s %8d" % (name, replays) + "".join("%11d" % total[kind] for kind in KINDS))
    conflicts = sum(grand.values())
    print("bank conflicts: %d" % conflicts)
    if arguments.naive:
        return 0 if conflicts > 0 else 1
    return 1 if conflicts else 0


if __name__ == "__main__":
    sys.exit(main())

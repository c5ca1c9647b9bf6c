#!/usr/bin/env python3
"""Bit-exact reference model of the cell-search engine.

The model reads the sample link word by word, as the parser does, and runs
each block as soon as its last sample has arrived, with the tagged settings in
force at that moment. It produces every tile's beats, the period reports and
the AFC words. Everything in the engine path is integer arithmetic.
"""
import argparse
import pathlib
import sys

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from tables import CORDIC_ATAN, SINE_QUARTER  # noqa: E402

TILES = 8
ROOTS = 3
TAPS = 256
HALF_TAPS = 128
ACC_BITS = 21
PHASE_MASK = (1 << 24) - 1
POSITION_MASK = (1 << 18) - 1
END_MARKER = 1 << 35

PACKET_SAMPLES = 0
PACKET_CONFIG = 1
PACKET_REPLICA = 2

# Register map: address -> (name, width, tagged)
REGISTERS = {
    0x00: ("SEARCH_EN", 1, True),
    0x01: ("TILE_MASK", 8, True),
    0x02: ("ROOT_MASK", 3, True),
    0x03: ("THRESHOLD", 16, True),
    0x04: ("PERIOD_BLOCKS", 16, False),
    0x05: ("BIN_SHIFT", 4, False),
    0x06: ("INTERVAL", 16, False),
    0x07: ("INTERVAL_RECIP", 26, False),
    0x08: ("INTERVAL_PHASE", 24, False),
    0x09: ("WINDOW", 4, False),
}
for _tile in range(TILES):
    REGISTERS[0x10 + _tile] = (f"PHASE_INC{_tile}", 24, True)
ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}


def reset_phase_increment(tile):
    return round((-35000 + 10000 * tile) * 2 ** 24 / 7.68e6) & PHASE_MASK


def reset_registers(lanes):
    values = {
        "SEARCH_EN": 0,
        "TILE_MASK": 0xFF,
        "ROOT_MASK": 0x7,
        "THRESHOLD": 0x0100,
        "PERIOD_BLOCKS": 153600 // lanes,
        "BIN_SHIFT": 10,
        "INTERVAL": 1096,
        "INTERVAL_RECIP": 3918766,
        "INTERVAL_PHASE": 0,
        "WINDOW": 4,
    }
    for tile in range(TILES):
        values[f"PHASE_INC{tile}"] = reset_phase_increment(tile)
    return values


# Integer helpers

def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def wrap24(value):
    value &= PHASE_MASK
    return value - (1 << 24) if value & (1 << 23) else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def angle(x, y):
    if x == 0 and y == 0:
        return 0
    shift = max(0, max(abs(x), abs(y)).bit_length() - 22)
    if shift > 0:
        x = round_shift(x, shift)
        y = round_shift(y, shift)
    z = 0
    if x < 0:
        x, y = -x, -y
        z = 1 << 23
    for step, atan in enumerate(CORDIC_ATAN):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + atan
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - atan
    return wrap24(z)


# Rotator tables over the full turn, indexed by phi >> 14

def full_turn_tables():
    quarter = np.array(SINE_QUARTER, dtype=np.int64)
    mirror = quarter[::-1]
    sine = np.concatenate([quarter, mirror, -quarter, -mirror])
    cosine = np.concatenate([mirror, -quarter, -mirror, quarter])
    return sine, cosine


SINE_TABLE, COSINE_TABLE = full_turn_tables()


def rotate(sample_i, sample_q, indices, increment):
    """Rotate samples by -(n inc) for each increment: arrays of shape (tiles, n)."""
    phase = (indices[None, :] * increment[:, None]) & PHASE_MASK
    address = phase >> 14
    sine = SINE_TABLE[address]
    cosine = COSINE_TABLE[address]
    rotated_i = (sample_i[None, :] * cosine + sample_q[None, :] * sine + 256) >> 9
    rotated_q = (sample_q[None, :] * cosine - sample_i[None, :] * sine + 256) >> 9
    saturated = int(np.count_nonzero((rotated_i < -128) | (rotated_i > 127))
                    + np.count_nonzero((rotated_q < -128) | (rotated_q > 127)))
    return np.clip(rotated_i, -128, 127), np.clip(rotated_q, -128, 127), saturated


def unpack_replica(words):
    taps = np.array(words, dtype=np.int64)
    tap_i = np.empty((TAPS, ROOTS), dtype=np.int64)
    tap_q = np.empty((TAPS, ROOTS), dtype=np.int64)
    for root in range(ROOTS):
        tap_q[:, root] = ((taps >> (8 * root)) & 0xF ^ 0x8) - 0x8
        tap_i[:, root] = ((taps >> (8 * root + 4)) & 0xF ^ 0x8) - 0x8
    return tap_i, tap_q


def correlate(rotated_i, rotated_q, tap_i, tap_q):
    """Half correlations, shape (tiles, antennas, halves, lanes, roots)."""
    window_i = sliding_window_view(rotated_i, TAPS, axis=-1)
    window_q = sliding_window_view(rotated_q, TAPS, axis=-1)
    shape = window_i.shape[:-1] + (2, HALF_TAPS)
    window_i = np.moveaxis(window_i.reshape(shape), -2, -3)
    window_q = np.moveaxis(window_q.reshape(shape), -2, -3)
    half_i = tap_i.reshape(2, HALF_TAPS, ROOTS)
    half_q = tap_q.reshape(2, HALF_TAPS, ROOTS)
    accumulate_i = window_i @ half_i + window_q @ half_q
    accumulate_q = window_q @ half_i - window_i @ half_q
    return accumulate_i, accumulate_q


def pack_signed(value, bits):
    return int(value) & ((1 << bits) - 1)


def block_correlations(samples, start, increments, tap_i, tap_q):
    """Half correlations and energies of one block for each increment.

    samples holds the block's samples (I and Q of antenna 0, then of antenna 1),
    start is p0. Returns half_i and half_q of shape (increments, antennas,
    halves, lanes, roots), the energy of shape (increments, lanes, roots) and
    the count of saturated rotator outputs.
    """
    length = samples.shape[1]
    indices = np.arange(start, start + length, dtype=np.int64)
    incs = np.array(increments, dtype=np.int64)
    rotated_i = np.empty((len(incs), 2, length), dtype=np.int64)
    rotated_q = np.empty((len(incs), 2, length), dtype=np.int64)
    saturated = 0
    for antenna in range(2):
        rotated_i[:, antenna], rotated_q[:, antenna], count = rotate(
            samples[2 * antenna], samples[2 * antenna + 1], indices, incs)
        saturated += count
    half_i, half_q = correlate(rotated_i, rotated_q, tap_i, tap_q)
    limit = 1 << (ACC_BITS - 1)
    assert np.all(np.abs(half_i) < limit) and np.all(np.abs(half_q) < limit)
    full_i = half_i.sum(axis=2)
    full_q = half_q.sum(axis=2)
    energy = (full_i * full_i + full_q * full_q).sum(axis=1)
    return half_i, half_q, energy, saturated


def tile_beats(tile, increment, half_i, half_q, energy, threshold, root_mask, within, period,
               last_of_period, tile_mask, lanes):
    """One tile's cand_ beats for a block, and its candidates as (root, position, E32, halves)."""
    beats = []
    candidates = []
    for lane in range(lanes):
        for root in range(ROOTS):
            if not root_mask >> root & 1:
                continue
            value = int(energy[lane, root])
            if value <= threshold:
                continue
            rounded = saturate_unsigned(round_shift(value, 8), 32)
            position = within + lane
            header = ((1 << 62) | (tile << 59) | (root << 57) | ((period & 127) << 50)
                      | ((position & POSITION_MASK) << 32) | rounded)
            beats.append(header)
            halves = []
            for antenna in range(2):
                pair = []
                for half in range(2):
                    part_i = int(half_i[antenna, half, lane, root])
                    part_q = int(half_q[antenna, half, lane, root])
                    beats.append((pack_signed(part_i, 21) << 21) | pack_signed(part_q, 21))
                    pair.append((part_i, part_q))
                halves.append(pair)
            candidates.append((root, position, rounded, halves))
    end = ((2 << 62) | (tile << 59) | (int(last_of_period) << 58) | (tile_mask << 50)
           | ((period & 127) << 43) | ((within & POSITION_MASK) << 25) | (increment & PHASE_MASK))
    beats.append(end)
    return beats, candidates


class Refiner:
    def __init__(self, static, period_length):
        self.window = min(static["WINDOW"], 8)
        self.interval = static["INTERVAL"]
        self.recip = static["INTERVAL_RECIP"]
        self.interval_phase = static["INTERVAL_PHASE"]
        self.period_length = period_length
        self.cell = None
        self.first = None
        self.second = None
        self.waiting_increment = False
        self.log = []

    def follow(self, period, hypothesis, root, position):
        occurrence = period + 1 if position >= self.window else period + 2
        centre = occurrence * self.period_length + position
        low = centre - self.window
        high = centre + self.window
        finish = (high + self.interval) // self.period_length
        self.cell = (hypothesis, root, position, low, high, finish)
        self.first = None
        self.second = None
        self.waiting_increment = False
        self.log.append(f"follow hypothesis {hypothesis} root {root} position {position} "
                        f"window {low} .. {high} finish period {finish}")

    def candidate(self, hypothesis, root, unwrapped, energy, halves):
        if self.cell is None:
            return
        if hypothesis != self.cell[0] or root != self.cell[1]:
            return
        low, high = self.cell[3], self.cell[4]
        if low <= unwrapped <= high:
            if self.first is None or energy > self.first["energy"]:
                self.first = {"position": unwrapped, "energy": energy, "halves": halves,
                              "increment": None}
                self.second = None
                self.waiting_increment = True
                self.log.append(f"capture first position {unwrapped} energy {energy}")
        elif self.first is not None and unwrapped == self.first["position"] + self.interval:
            self.second = {"position": unwrapped, "energy": energy, "halves": halves}
            self.log.append(f"capture second position {unwrapped} energy {energy}")

    def end_of_block(self, hypothesis, increment):
        if self.cell is not None and self.waiting_increment and hypothesis == self.cell[0]:
            self.first["increment"] = signed(increment, 24)
            self.waiting_increment = False

    def report(self, period, found, hypothesis, root, position):
        """Returns the AFC word or None."""
        if self.cell is None:
            if found:
                self.follow(period, hypothesis, root, position)
            return None
        if period < self.cell[5]:
            return None
        word = None
        if self.first is not None:
            word = self.estimate()
        self.cell = None
        self.first = None
        self.second = None
        self.waiting_increment = False
        if found:
            self.follow(period, hypothesis, root, position)
        else:
            self.log.append("idle")
        return word

    def estimate(self):
        hypothesis, root = self.cell[0], self.cell[1]
        first = self.first["halves"]
        x1_real = 0
        x1_imag = 0
        for antenna in range(2):
            (a_i, a_q), (b_i, b_q) = first[antenna]
            x1_real += a_i * b_i + a_q * b_q
            x1_imag += a_i * b_q - a_q * b_i
        angle1 = angle(x1_real, x1_imag)
        increment = self.first["increment"]
        if self.second is None:
            estimate = saturate(increment + round_shift(angle1, 7), 24)
            half_only = 1
            self.log.append(f"x1 {x1_real} {x1_imag} a1 {angle1} inc1 {increment} "
                            f"estimate {estimate} half-only")
        else:
            second = self.second["halves"]
            x2_real = 0
            x2_imag = 0
            for antenna in range(2):
                (a_i, a_q), (b_i, b_q) = first[antenna]
                (c_i, c_q), (d_i, d_q) = second[antenna]
                f1_i, f1_q = a_i + b_i, a_q + b_q
                f2_i, f2_q = c_i + d_i, c_q + d_q
                x2_real += f1_i * f2_i + f1_q * f2_q
                x2_imag += f1_i * f2_q - f1_q * f2_i
            angle2 = wrap24(angle(x2_real, x2_imag) - self.interval_phase)
            predicted = wrap24(round_shift(angle1 * self.interval, 7))
            error = wrap24(angle2 - predicted)
            residual = (angle1 * (1 << 25) + error * self.recip + (1 << 31)) >> 32
            estimate = saturate(increment + residual, 24)
            half_only = 0
            self.log.append(f"x1 {x1_real} {x1_imag} a1 {angle1} x2 {x2_real} {x2_imag} "
                            f"a2 {angle2} pred {predicted} e {error} r {residual} "
                            f"inc1 {increment} estimate {estimate}")
        word = (estimate & PHASE_MASK) | (hypothesis << 26) | (root << 29) | (half_only << 31)
        self.log.append(f"afc {word:08x}")
        return word


class Session:
    """State from one restart to the next search stop."""

    def __init__(self, static, lanes, replica, serial):
        self.serial = serial
        self.lanes = lanes
        self.period_blocks = max(static["PERIOD_BLOCKS"], 2)
        self.period_length = self.period_blocks * lanes
        self.bin_shift = static["BIN_SHIFT"]
        self.tap_i, self.tap_q = unpack_replica(replica)
        self.samples = np.zeros((4, 4096), dtype=np.int64)
        self.count = 0
        self.power = 0
        self.next_block = 0
        self.current = [None] * 256
        self.running = [None] * 256
        self.period_count = 0
        self.refiner = Refiner(static, self.period_length)

    def add_sample(self, values):
        if self.count == self.samples.shape[1]:
            self.samples = np.concatenate([self.samples, np.zeros_like(self.samples)], axis=1)
        self.samples[:, self.count] = values
        self.count += 1
        self.power += sum(value * value for value in values) - (self.power >> 8)

    def block_due(self):
        last = self.next_block * self.lanes + TAPS + self.lanes - 2
        return last == self.count - 1


class Engine:
    def __init__(self, lanes=5, dump=False):
        self.lanes = lanes
        self.dump = dump
        self.registers = reset_registers(lanes)
        self.staged = dict(self.registers)
        self.replica = [0] * TAPS
        self.sample_count = 0
        self.session = None
        self.session_serial = 0
        self.block_serial = 0
        self.state = "skip"
        self.packet_words = 0
        self.address = 0
        self.results = []
        self.afc = []
        self.block_lines = []
        self.result_lines = []
        self.blocks = []

    # Link parser

    def feed(self, data, last, sample_flag=None):
        state = self.state
        is_sample = state == "samples"
        if sample_flag is not None and bool(sample_flag) != is_sample:
            raise ValueError(f"word {data:08x}: sample flag {sample_flag} disagrees with the parser")
        if state == "skip":
            if last:
                self.state = "header"
            return
        if state == "header":
            self.header(data, last)
            return
        if state == "samples":
            self.sample(data)
        elif state == "config":
            if self.packet_words == 0 and last:
                self.write(self.address, data)
            self.packet_words += 1
        elif state == "replica":
            if self.packet_words < TAPS:
                self.replica[self.packet_words] = data & 0xFFFFFF
            self.packet_words += 1
        if last:
            self.state = "header"

    def header(self, data, last):
        kind = data >> 28
        self.packet_words = 0
        if last:
            return
        if kind == PACKET_SAMPLES:
            self.state = "samples"
        elif kind == PACKET_CONFIG:
            self.state = "config"
            self.address = (data >> 16) & 0xFF
        elif kind == PACKET_REPLICA and self.registers["SEARCH_EN"] == 0:
            self.state = "replica"
        else:
            self.state = "skip"

    def write(self, address, data):
        if address not in REGISTERS:
            return
        name, width, tagged = REGISTERS[address]
        value = data & ((1 << width) - 1)
        if not tagged:
            self.staged[name] = value
            return
        if name == "SEARCH_EN":
            if value and not self.registers["SEARCH_EN"]:
                self.restart()
            elif not value and self.registers["SEARCH_EN"]:
                self.session = None
        self.registers[name] = value

    def restart(self):
        for name, _, tagged in REGISTERS.values():
            if not tagged:
                self.registers[name] = self.staged[name]
        self.session_serial += 1
        self.session = Session(self.registers, self.lanes, self.replica, self.session_serial)
        if self.dump:
            self.block_lines.append(f"session {self.session_serial} restart at sample {self.sample_count}")
            self.result_lines.append(f"session {self.session_serial} restart at sample {self.sample_count}")

    def sample(self, data):
        values = [signed(data >> shift, 8) for shift in (0, 8, 16, 24)]
        self.sample_count += 1
        session = self.session
        if session is None:
            return
        session.add_sample(values)
        if session.block_due():
            self.run_block(session)

    # Block

    def run_block(self, session):
        lanes = self.lanes
        block = session.next_block
        session.next_block += 1
        start = block * lanes
        length = TAPS + lanes - 1
        within = start % session.period_length
        period = start // session.period_length
        last_of_period = within + lanes == session.period_length
        tile_mask = self.registers["TILE_MASK"]
        root_mask = self.registers["ROOT_MASK"]
        estimate = session.power >> 8
        threshold = (estimate * self.registers["THRESHOLD"]) << 8
        tiles = [tile for tile in range(TILES) if tile_mask >> tile & 1]
        increments = [self.registers[f"PHASE_INC{tile}"] for tile in tiles]
        fields = [start & PHASE_MASK,
                  (within & POSITION_MASK) | (last_of_period << 18),
                  tile_mask | (root_mask << 8) | ((period & 127) << 11),
                  threshold & PHASE_MASK,
                  (threshold >> 24) & 0x1FFFF]
        record = {"session": session.serial, "block": self.block_serial, "p0": start,
                  "pp0": within, "period": period, "last": int(last_of_period),
                  "tile_mask": tile_mask, "root_mask": root_mask, "p_est": estimate,
                  "threshold": threshold, "candidates": 0, "saturated": 0, "beats": {}}
        if self.dump:
            self.block_lines.append(
                f"block {self.block_serial} session {session.serial} p0 {start} pp0 {within} "
                f"period {period} last {int(last_of_period)} tile_mask {tile_mask:02x} "
                f"root_mask {root_mask:x} p_est {estimate} threshold {threshold} "
                f"fields {' '.join(f'{field:06x}' for field in fields)}")
        if tiles:
            samples = session.samples[:, start:start + length]
            half_i, half_q, energy, saturated = block_correlations(samples, start, increments,
                                                                   session.tap_i, session.tap_q)
            record["saturated"] += saturated
            for position, tile in enumerate(tiles):
                beats = self.tile_beats(session, tile, increments[position], record,
                                        half_i[position], half_q[position], energy[position],
                                        threshold, root_mask, within, period, last_of_period,
                                        tile_mask)
                record["beats"][tile] = beats
        self.blocks.append(record)
        self.block_serial += 1
        if last_of_period:
            self.end_period(session, period)

    def tile_beats(self, session, tile, increment, record, half_i, half_q, energy,
                   threshold, root_mask, within, period, last_of_period, tile_mask):
        beats, candidates = tile_beats(tile, increment, half_i, half_q, energy, threshold, root_mask,
                                       within, period, last_of_period, tile_mask, self.lanes)
        for root, position, rounded, halves in candidates:
            record["candidates"] += 1
            self.combine(session, tile, root, position, rounded)
            unwrapped = period * session.period_length + position
            session.refiner.candidate(tile, root, unwrapped, rounded, halves)
        session.refiner.end_of_block(tile, increment)
        if self.dump:
            kinds = {1: "header", 0: "half", 2: "end"}
            for beat in beats:
                self.block_lines.append(
                    f"block {record['block']} tile {tile} beat {beat:016x} {kinds[beat >> 62]}")
        return beats

    # Combiner

    def combine(self, session, tile, root, position, energy):
        bin_index = position >> session.bin_shift
        if bin_index >= 256:
            return
        entry = (-energy, tile, root, position)
        held = session.current[bin_index]
        if held is None or entry < held:
            session.current[bin_index] = entry

    def end_period(self, session, period):
        for bin_index in range(256):
            entry = session.current[bin_index]
            if entry is None:
                continue
            energy = -entry[0]
            total = 0 if session.running[bin_index] is None else session.running[bin_index][0]
            total = saturate_unsigned(total + energy, 40)
            session.running[bin_index] = (total, entry[1], entry[2], entry[3])
            session.current[bin_index] = None
        session.period_count += 1
        best = None
        for bin_index in range(256):
            entry = session.running[bin_index]
            if entry is not None and (best is None or entry[0] > session.running[best][0]):
                best = bin_index
        count = session.period_count & 0xFFFF
        if best is None:
            found, hypothesis, root, position, total, bin_index = 0, 0, 0, 0, 0, 0
        else:
            total, hypothesis, root, position = session.running[best]
            found, bin_index = 1, best
        words = [(1 << 28) | (found << 26) | (hypothesis << 23) | (root << 21) | (position & POSITION_MASK),
                 total & 0xFFFFFFFF,
                 ((total >> 32) & 0xFF) | (bin_index << 8) | (count << 16)]
        self.results.extend([(words[0], 0), (words[1], 0), (words[2], 1)])
        refiner = session.refiner
        afc = refiner.report(period, found, hypothesis, root, position)
        if afc is not None:
            self.afc.append(afc)
        if self.dump:
            self.result_lines.append(
                f"report period {period} count {count} found {found} hypothesis {hypothesis} "
                f"root {root} position {position} bin {bin_index} sum {total} "
                f"words {' '.join(f'{word:08x}' for word in words)}")
            for line in refiner.log:
                self.result_lines.append("  refiner " + line)
        refiner.log.clear()

    def write_dump(self, folder):
        folder = pathlib.Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "blocks.txt").write_text("\n".join(self.block_lines) + "\n")
        (folder / "results.txt").write_text("\n".join(self.result_lines) + "\n")


# Case files

def read_hex(path):
    """Entries of a case file up to its end marker, as integers."""
    entries = []
    for line in pathlib.Path(path).read_text().split():
        value = int(line, 16)
        if value & END_MARKER:
            return entries
        entries.append(value)
    raise ValueError(f"{path}: no end marker")


def write_hex(path, entries):
    lines = [f"{entry:09x}" for entry in entries] + [f"{END_MARKER:09x}"]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def differences(expected, actual):
    """Entries that differ, as (index, expected, actual), None for a missing entry."""
    mismatches = []
    for index in range(max(len(expected), len(actual))):
        left = expected[index] if index < len(expected) else None
        right = actual[index] if index < len(actual) else None
        if left != right:
            mismatches.append((index, left, right))
    return mismatches


def run(words, lanes=5, dump=False):
    """words: (data, last) or (data, last, sample_flag). Returns the engine after the run."""
    engine = Engine(lanes, dump)
    for word in words:
        engine.feed(*word)
    return engine


def stimulus_words(entries):
    return [(entry & 0xFFFFFFFF, (entry >> 32) & 1, (entry >> 33) & 1) for entry in entries]


def result_entries(engine):
    return [data | (last << 32) for data, last in engine.results]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stimulus")
    parser.add_argument("--res", required=True)
    parser.add_argument("--afc", required=True)
    parser.add_argument("--dump")
    parser.add_argument("--lanes", type=int, default=5)
    arguments = parser.parse_args()

    words = stimulus_words(read_hex(arguments.stimulus))
    engine = run(words, arguments.lanes, dump=bool(arguments.dump))
    write_hex(arguments.res, result_entries(engine))
    write_hex(arguments.afc, engine.afc)
    if arguments.dump:
        engine.write_dump(arguments.dump)


if __name__ == "__main__":
    main()

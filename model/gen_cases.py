#!/usr/bin/env python3
"""Generate the test cases in tests/cases from the signal generator and the model."""
import argparse
import math
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cse_model  # noqa: E402
import pss  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKET_SAMPLES = 32

# After a reset the parser drops every word up to the first smp_last, so each
# case opens with a one-word packet of an unused type.
SYNC_WORD = 0xF000_0000

OFFSET_HZ = 12300.0
PERIOD_SAMPLES = 80
POSITION = 12
INTERVAL = 61
SHORT_POSITION = 20
SHORT_INTERVAL = 70
THRESHOLD = 60
AMPLITUDE = 24.0
NOISE = 12.0
SECOND_GAIN = 0.7


def recip(interval):
    return round(2 ** 32 / interval)


def increment(hertz):
    return round(hertz * 2 ** 24 / pss.SAMPLE_RATE) & cse_model.PHASE_MASK


class Stream:
    """Sample-link words of one case, with the sample count kept for tags."""

    def __init__(self, samples):
        self.samples = samples
        self.words = [(SYNC_WORD, 1, 0)]
        self.count = 0
        self.notes = []

    def write(self, name, value, note=True):
        address = cse_model.ADDRESS[name]
        self.words.append(((1 << 28) | (address << 16), 0, 0))
        self.words.append((value & 0xFFFF_FFFF, 1, 0))
        if note:
            self.notes.append(f"sample {self.count}: {name} = 0x{value:x}")

    def configure(self, settings):
        self.write("SEARCH_EN", 0, note=False)
        for name, value in settings.items():
            self.write(name, value, note=False)

    def replica(self, words, note):
        self.words.append((2 << 28, 0, 0))
        for index, word in enumerate(words):
            self.words.append((word, int(index == len(words) - 1), 0))
        self.notes.append(f"sample {self.count}: REPLICA packet, {note}")

    def send_to(self, stop):
        if stop < self.count:
            raise ValueError(f"samples up to {self.count} are already sent")
        stop = min(stop, self.samples.shape[1])
        while self.count < stop:
            size = min(PACKET_SAMPLES - self.count % PACKET_SAMPLES, stop - self.count)
            self.words.append((0, 0, 0))
            chunk = pss.sample_words(self.samples[:, self.count:self.count + size])
            for index, word in enumerate(chunk):
                self.words.append((word, int(index == size - 1), 1))
            self.count += size

    def raw(self, data, last, note=None):
        self.words.append((data, last, 0))
        if note:
            self.notes.append(f"sample {self.count}: {note}")


def round_up(value, step=PACKET_SAMPLES):
    return -(-value // step) * step


def bursts(count, period, position=POSITION, root=1, interval=INTERVAL, drift=0,
           jump=0.0, missing=()):
    """Both bursts of every period that overlaps the samples."""
    result = []
    for number in range(-2, count // period + 2):
        start = number * period + position + drift * number
        result.append((start, root, 1.0, 0.0))
        if number not in missing:
            result.append((start + interval, root, SECOND_GAIN, jump))
    return result


def period_blocks(lanes, samples=PERIOD_SAMPLES):
    return math.ceil(samples / lanes)


def tag(position, lanes):
    """Sample count after which a tagged write applies from the block at position."""
    return position + 255 + lanes - 1


def settings(lanes=5, **changes):
    values = {
        "TILE_MASK": 0xFF,
        "ROOT_MASK": 0x7,
        "THRESHOLD": THRESHOLD,
        "PERIOD_BLOCKS": period_blocks(lanes),
        "BIN_SHIFT": 1,
        "INTERVAL": INTERVAL,
        "INTERVAL_RECIP": recip(INTERVAL),
        "INTERVAL_PHASE": 0,
        "WINDOW": 2,
    }
    for tile in range(cse_model.TILES):
        values[f"PHASE_INC{tile}"] = cse_model.reset_phase_increment(tile)
    values.update(changes)
    return values


def signal(count, period, seed, **options):
    amplitude = options.pop("amplitude", AMPLITUDE)
    noise = options.pop("noise", NOISE)
    return pss.receive_signal(count, bursts(count, period, **options), OFFSET_HZ,
                              amplitude, noise, seed)


def standard(lanes, periods, seed, setting_changes=None, signal_options=None, count=None):
    values = settings(lanes, **(setting_changes or {}))
    period = values["PERIOD_BLOCKS"] * lanes
    count = count or round_up(periods * period + 255 + lanes)
    stream = Stream(signal(count, period, seed, **(signal_options or {})))
    stream.configure(values)
    stream.replica(pss.replica_words(), "roots 0, 1, 2")
    stream.write("SEARCH_EN", 1)
    stream.send_to(count)
    return stream, values


def short_geometry(lanes):
    return {"PERIOD_BLOCKS": period_blocks(lanes), "BIN_SHIFT": 0, "INTERVAL": SHORT_INTERVAL,
            "INTERVAL_RECIP": recip(SHORT_INTERVAL)}


# Cases

def case_full(lanes):
    stream, values = standard(lanes, 3, seed=1, signal_options={"position": 13})
    return stream, values, "Full load: 8 tiles, 3 roots, 3 periods. Cell at position 13."


def case_partial(lanes):
    # The window of the cell at 78 runs past the period's end, and the case is
    # long enough for the paced power window of the bench.
    stream, values = standard(lanes, 5, seed=2, setting_changes={"TILE_MASK": 0x30, "ROOT_MASK": 0x2},
                              signal_options={"position": 78})
    return stream, values, "Partial load: tiles 4 and 5, root 1, 5 periods. Cell at position 78."


def case_workload(lanes):
    # The service threshold factor (the reset value), so that the throughput
    # figure is not dominated by the low-threshold candidate rate of the others.
    # The samples end well before period 2 is complete, so the last report, of
    # period 1, comes out while the backlog still stalls the link, and the run
    # ends soon after the last sample.
    blocks = period_blocks(lanes, 320)
    period = blocks * lanes
    stream, values = standard(lanes, 2, seed=3, setting_changes={"THRESHOLD": 0x100, "PERIOD_BLOCKS": blocks},
                              count=2 * period + 255 + lanes + 260)
    return stream, values, ("Sustained full load at the service threshold, for power and throughput, "
                            "with 320-sample periods.")


def case_idle(lanes):
    values = settings(lanes)
    count = 1504
    period = values["PERIOD_BLOCKS"] * lanes
    stream = Stream(signal(count, period, seed=4))
    stream.configure(values)
    stream.replica(pss.replica_words(), "roots 0, 1, 2")
    stream.send_to(320)
    stream.write("THRESHOLD", 10)
    stream.write("PHASE_INC5", increment(OFFSET_HZ))
    stream.send_to(640)
    stream.write("PERIOD_BLOCKS", 32)
    stream.write("TILE_MASK", 0x0F)
    stream.send_to(1000)
    stream.replica(pss.replica_words((2, 0, 1)), "roots 2, 0, 1")
    stream.write("SEARCH_EN", 0)
    stream.send_to(count)
    return stream, values, "Search stays off: samples, tagged and static writes, a replica packet."


def case_config(lanes):
    position = 11
    values = settings(lanes)
    period = values["PERIOD_BLOCKS"] * lanes
    count = round_up(3 * period + 255 + lanes)
    stream = Stream(signal(count, period, seed=5, position=position))
    stream.configure(values)
    stream.replica(pss.replica_words(), "roots 0, 1, 2")
    stream.write("SEARCH_EN", 1)

    # threshold change in the middle of period 0
    stream.send_to(tag(period // 2, lanes))
    stream.write("THRESHOLD", THRESHOLD + 12)

    # static writes while searching are staged and never applied here
    stream.send_to(tag(period // 2 + 2 * lanes, lanes))
    stream.write("BIN_SHIFT", 2)
    stream.write("WINDOW", 3)

    # tile 5 masked in the last block of period 0 and the next two
    stream.send_to(tag(period - lanes, lanes))
    stream.write("TILE_MASK", 0xDF)
    first_block = period + position - position % lanes
    stream.send_to(tag(first_block, lanes))
    stream.write("TILE_MASK", 0xFF)

    # The block of the cell's first capture in period 1 ends at the last
    # sample before this write, so its partner D later is rotated with the new
    # increment and the first AFC word mixes the two.
    stream.send_to(tag(first_block, lanes) + 1)
    stream.write("PHASE_INC5", increment(OFFSET_HZ))
    stream.send_to(tag(period + 4 * lanes, lanes))
    stream.write("ROOT_MASK", 0x3)
    stream.send_to(tag(2 * period + 8 * lanes, lanes))
    stream.write("ROOT_MASK", 0x7)
    stream.write("THRESHOLD", THRESHOLD)
    stream.send_to(count)
    return stream, values, ("Tagged writes at block boundaries and static writes during the search. "
                            f"Cell at position {position}.")


def case_flood(lanes):
    changes = {"THRESHOLD": 0, "BIN_SHIFT": 0}
    stream, values = standard(lanes, 2, seed=6, setting_changes=changes, signal_options={"position": 11})
    return stream, values, "Zero threshold: every lane and root of every tile is a candidate."


def case_recover(lanes):
    stream, values = standard(lanes, 1, seed=7, setting_changes=short_geometry(lanes),
                              signal_options={"position": SHORT_POSITION, "interval": SHORT_INTERVAL})
    return stream, values, ("Short case to run after resets, 1 period. "
                            f"Cell at position {SHORT_POSITION}, second burst {SHORT_INTERVAL} samples later.")


def case_defaults(lanes):
    values = short_geometry(lanes)
    period = values["PERIOD_BLOCKS"] * lanes
    count = round_up(3 * period + 255 + lanes)
    stream = Stream(signal(count, period, seed=8, position=SHORT_POSITION, interval=SHORT_INTERVAL))
    stream.write("SEARCH_EN", 0, note=False)
    for name, value in values.items():
        stream.write(name, value, note=False)
    stream.replica(pss.replica_words(), "roots 0, 1, 2")
    stream.write("SEARCH_EN", 1)
    stream.send_to(count)
    return stream, values, ("Reset values for every register that is not written, 3 periods. "
                            f"Cell at position {SHORT_POSITION}, second burst {SHORT_INTERVAL} samples later, "
                            "in the next period.")


def case_refiner(lanes):
    # The cell starts inside the window's reach of the period start, so the
    # first window opens two periods on. Bins of four positions keep the
    # drifting peak in one bin for two periods.
    position = 3
    values = settings(lanes, THRESHOLD=100, WINDOW=4, INTERVAL_PHASE=0x600000, BIN_SHIFT=2)
    period = values["PERIOD_BLOCKS"] * lanes
    count = round_up(5 * period + 255 + lanes)
    jump = values["INTERVAL_PHASE"] / 2 ** 24
    stream = Stream(signal(count, period, seed=9, position=position, drift=1, jump=jump, missing=(3,)))
    stream.configure(values)
    stream.replica(pss.replica_words(), "roots 0, 1, 2")
    stream.write("SEARCH_EN", 1)
    stream.send_to(count)
    return stream, values, (f"Peak at position {position} in period 0, drifting by +1 sample per period, "
                            "no second burst in period 3, second burst shifted by the interval phase.")


def case_replica(lanes):
    position = 13
    values = settings(lanes)
    period = values["PERIOD_BLOCKS"] * lanes
    # The search goes off two samples after the last block of period 1 is due,
    # so the restart meets that period's end in the combiner. The restart falls
    # on a period start of the signal, so the cell keeps position 13 and its
    # pair fits a period.
    off = tag(2 * period - lanes, lanes) + 2
    restart = round_up(off + 64, period)
    count = round_up(restart + 2 * period + 255 + lanes)
    stream = Stream(signal(count, period, seed=10, position=position))
    stream.configure(values)
    stream.replica(pss.replica_words(), "set A, roots 0, 1, 2")
    stream.write("SEARCH_EN", 1)

    # static writes while searching take effect at the restart
    stream.send_to(tag(period // 2, lanes))
    stream.write("BIN_SHIFT", 2)
    stream.write("WINDOW", 3)

    # search off at the end of period 1, an increment written meanwhile, then a restart
    stream.send_to(off)
    stream.write("SEARCH_EN", 0)
    stream.send_to(off + 32)
    stream.write("PHASE_INC5", increment(14000))
    stream.replica(pss.replica_words((1, 2, 0)), "set B, roots 1, 2, 0")
    stream.send_to(restart)
    stream.write("SEARCH_EN", 1)
    stream.send_to(restart + tag(period // 2, lanes))
    stream.replica(pss.replica_words((2, 0, 1)), "set C while searching, refused")
    stream.send_to(count)
    return stream, values, ("Replica set B and static writes applied at a restart, set C refused. "
                            f"Cell at position {position}.")


def case_parser(lanes):
    position = 9
    values = settings(lanes)
    period = values["PERIOD_BLOCKS"] * lanes
    count = round_up(3 * period + 255 + lanes)
    stream = Stream(signal(count, period, seed=11, position=position, amplitude=70.0, noise=20.0))
    stream.raw((3 << 28) | 0x1234, 1, "type 3 packet of one word")
    stream.raw(7 << 28, 0)
    stream.raw(0x1111_1111, 0)
    stream.raw(0x2222_2222, 1, "type 7 packet of three words")
    stream.write("SEARCH_EN", 0xFFFF_FFFE)
    stream.configure(values)
    stream.write("WINDOW", 0xFFFF_FFFC)
    stream.write("PHASE_INC5", 0xA500_0000 | increment(OFFSET_HZ))
    stream.write("TILE_MASK", 0xFFFF_FF00)
    stream.raw((1 << 28) | (cse_model.ADDRESS["THRESHOLD"] << 16), 1, "CONFIG header alone")
    stream.raw((1 << 28) | (cse_model.ADDRESS["THRESHOLD"] << 16), 0)
    stream.raw(3, 0)
    stream.raw(4, 1, "CONFIG packet with two data words")
    for address in (0x0A, 0x18, 0xFF):
        stream.raw((1 << 28) | (address << 16), 0)
        stream.raw(0, 1)
    stream.notes.append("writes to addresses 0x0a, 0x18 and 0xff")
    garbage = [(index * 0x9E3779B1) & 0xFFFF_FFFF for index in range(300)]
    stream.replica(garbage[:256], "garbage taps")
    stream.replica(pss.replica_words() + garbage[:44], "300 words, the last 44 beyond tap 255")
    stream.replica(pss.replica_words()[:10], "taps 0 to 9 only")
    stream.raw(0, 1, "SAMPLES header alone")
    stream.write("SEARCH_EN", 1)
    stream.write("SEARCH_EN", 1)
    stream.send_to(1)
    stream.send_to(tag(period, lanes))
    stream.write("TILE_MASK", 0xFF)
    stream.replica(garbage[:256], "while searching, refused")
    stream.send_to(count)
    return stream, values, ("Malformed and odd packets, register widths, an empty first period "
                            "and input large enough to saturate the rotator "
                            f"(signal 70 LSB rms, noise 20 LSB rms). Cell at position {position}.")


# Restart cases

HISTORY_SAMPLES = 512
STATIC_NAMES = ("PERIOD_BLOCKS", "BIN_SHIFT", "INTERVAL", "INTERVAL_RECIP", "INTERVAL_PHASE", "WINDOW")


def search_bursts(restart, stop, period, position=SHORT_POSITION, interval=SHORT_INTERVAL):
    """Bursts of a cell at one position of every period of a search restarted at restart."""
    result = []
    for start in range(restart + position - 2 * period, stop, period):
        result.append((start, 1, 1.0, 0.0))
        result.append((start + interval, 1, SECOND_GAIN, 0.0))
    return result


def receive(count, bursts_list, seed):
    return pss.receive_signal(count, bursts_list, OFFSET_HZ, AMPLITUDE, NOISE, seed)


def case_reenable(lanes):
    # At the link's full rate the blocks fall behind, and the writer runs up
    # to 511 samples past the p0 of the running block. The search stops after
    # the block at p0 = 5 LANES, so sample 5 LANES + 512 is the one that waits
    # in the writer when the enable behind it applies, one sample before the
    # restart point.
    values = settings(lanes, **short_geometry(lanes))
    period = values["PERIOD_BLOCKS"] * lanes
    last_block = 5 * lanes
    stop = tag(last_block, lanes) + 1
    restart = last_block + HISTORY_SAMPLES + 1
    count = round_up(restart + 2 * period + 255 + lanes)
    stream = Stream(receive(count, search_bursts(restart, count, period), seed=12))
    stream.configure(values)
    stream.replica(pss.replica_words(), "roots 0, 1, 2")
    stream.write("SEARCH_EN", 1)
    stream.send_to(stop)
    stream.write("SEARCH_EN", 0)
    stream.send_to(restart)
    stream.write("SEARCH_EN", 1)
    stream.send_to(count)
    return stream, values, (f"Search stopped after the block at p0 {last_block} and enabled again "
                            f"{HISTORY_SAMPLES + 1} samples past that p0, 2 periods. "
                            f"Cell at position {SHORT_POSITION} of the second search.")


def case_statics(lanes):
    # The first disable waits in the queue behind the blocks that lag the
    # writer, so the enable and the static writes behind it are parsed long
    # before that enable applies.
    values = settings(lanes, **short_geometry(lanes))
    period = values["PERIOD_BLOCKS"] * lanes
    later = {"PERIOD_BLOCKS": 20, "BIN_SHIFT": 1, "INTERVAL": 75, "INTERVAL_RECIP": recip(75),
             "INTERVAL_PHASE": 0x20_0000, "WINDOW": 3}
    later_period = later["PERIOD_BLOCKS"] * lanes
    first_stop = 400
    second = first_stop + 10
    second_stop = second + 2 * period + 255 + lanes
    third = second_stop + 3
    count = round_up(third + later_period + 255 + lanes)
    cells = (search_bursts(0, second, period)
             + search_bursts(second, third, period, position=31)
             + search_bursts(third, count, later_period, position=44, interval=later["INTERVAL"]))
    stream = Stream(receive(count, cells, seed=13))
    stream.configure(values)
    stream.replica(pss.replica_words(), "roots 0, 1, 2")
    stream.write("SEARCH_EN", 1)
    stream.send_to(first_stop)
    stream.write("SEARCH_EN", 0)
    stream.send_to(second)
    stream.write("SEARCH_EN", 1)
    stream.send_to(second + 1)
    for name in STATIC_NAMES:
        stream.write(name, later[name])
    stream.send_to(second_stop)
    stream.write("SEARCH_EN", 0)
    stream.send_to(third)
    stream.write("SEARCH_EN", 1)
    stream.send_to(count)
    return stream, values, ("Static writes one sample after an enable belong to the restart after it. "
                            f"Searches from samples 0, {second} and {third}, cells at positions "
                            f"{SHORT_POSITION}, 31 and 44.")


def case_backlog(lanes):
    stream, values = standard(lanes, 1, seed=14, setting_changes=short_geometry(lanes),
                              signal_options={"position": SHORT_POSITION, "interval": SHORT_INTERVAL},
                              count=640)
    return stream, values, ("The configuration of recover with 640 samples, for a backlog at the link's "
                            "full rate that a fabric reset cuts.")


def case_queued(lanes):
    values = settings(lanes, **short_geometry(lanes))
    period = values["PERIOD_BLOCKS"] * lanes
    count = 420
    stream = Stream(signal(count, period, seed=15, position=SHORT_POSITION, interval=SHORT_INTERVAL))
    stream.configure(values)
    stream.replica(pss.replica_words(), "roots 0, 1, 2")
    stream.write("SEARCH_EN", 1)
    stream.send_to(400)
    stream.write("SEARCH_EN", 0)
    stream.send_to(408)
    stream.write("SEARCH_EN", 1)
    stream.send_to(count)
    return stream, values, ("The configuration of recover, then a disable and an enable that are still "
                            "queued when a fabric reset cuts the case at its end.")


def case_handoff(lanes):
    # Periods of two blocks are outside the limits of the refiner's settings,
    # and its words mean nothing here. They come early and often, which is
    # what the link resets need.
    values = settings(lanes, PERIOD_BLOCKS=2, BIN_SHIFT=0, INTERVAL=lanes, INTERVAL_RECIP=recip(lanes),
                      WINDOW=0)
    period = values["PERIOD_BLOCKS"] * lanes
    count = round_up(6 * period + 255 + lanes)
    stream = Stream(signal(count, period, seed=13, position=3, interval=lanes, amplitude=6.0))
    stream.configure(values)
    stream.replica(pss.replica_words(), "roots 0, 1, 2")
    stream.write("SEARCH_EN", 1)
    stream.send_to(count)
    return stream, values, ("Periods of two blocks, 6 periods, with a report after each and an AFC word "
                            "after each from the second on. Bursts every period, at 6 LSB rms.")


# Tile cases: a program for the tile testbench and the cand_ beats that the
# model expects from it (format in tests/cases/README.rst)

OP_SAMPLE = 1
OP_TAP = 2
OP_STRAP = 3
OP_BLOCK = 4
OP_FIELD = 5
OP_CFG = 6
OP_RESET = 7
OP_GO = 8
OP_IDLE = 9
OP_DRAIN = 10
OP_MODE = 11
OP_MARK = 12
OP_END = 15

CREDIT_AT_ONCE = 0
CREDIT_SHORT = 1
CREDIT_LONG = 2

MARK_POWER_START = 1
MARK_POWER_END = 2
MARK_THROUGHPUT_START = 3
MARK_THROUGHPUT_END = 4

RESET_IN_BLOCK = 0
RESET_AFTER_FIRST_BEAT = 1
RESET_NOW = 2

BEAT_CUT = 1 << 64
BEAT_END_MARKER = 1 << 67
FIELD_GAP = 8
SAMPLE_PACE = 5 * 138
TOP_START_GAP = 5
RESET_MIN_CYCLES = 8


class TileCase:
    """Program of one tile run, with the model's beats for it."""

    def __init__(self, tile_id, lanes):
        self.lanes = lanes
        self.length = cse_model.TAPS + lanes - 1
        self.strap = tile_id
        self.increment = cse_model.reset_phase_increment(tile_id)
        self.samples = np.zeros((4, 0), dtype=np.int64)
        self.tap_sets = []
        self.ops = []
        self.expected = []
        self.notes = []
        self.blocks = 0
        self.candidates = 0
        self.lane_roots = set()
        self.op(OP_STRAP, tile_id)

    def op(self, code, argument=0):
        self.ops.append((code << 44) | argument)

    def add_samples(self, samples):
        offset = self.samples.shape[1]
        self.samples = np.concatenate([self.samples, samples], axis=1)
        return offset

    def add_taps(self, words):
        tap_i, tap_q = cse_model.unpack_replica(words)
        self.tap_sets.append((list(words), tap_i, tap_q))
        return len(self.tap_sets) - 1

    def mode(self, credit=CREDIT_SHORT, pace=0, junk=True, pass_junk=False, start_gap=TOP_START_GAP):
        self.op(OP_MODE, credit | (int(junk) << 4) | (int(pass_junk) << 5) | (start_gap << 8) | (pace << 16))

    def mark(self, kind):
        self.op(OP_MARK, kind)

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)

    def drain(self):
        self.op(OP_DRAIN)

    def write(self, tile, data, offset=0):
        self.op(OP_CFG, (data & 0xFF_FFFF) | (tile << 24) | ((offset + 0x10000) << 27))

    def configure(self, tile, data):
        self.write(tile, data)
        self.apply_write(tile, data)

    def apply_write(self, tile, data):
        if tile == self.strap:
            self.increment = data & cse_model.PHASE_MASK

    def reset(self, cycles, strap=None, writes=()):
        """A reset now, with writes at cycles counted from the pin's fall."""
        strap = self.strap if strap is None else strap
        self.op(OP_RESET, 0x8000 | (cycles << 16) | (strap << 32) | (RESET_NOW << 35) | (len(writes) << 40))
        for when, tile, data in writes:
            self.write(tile, data, when)
        self.end_of_reset(strap)
        # The tile registers its reset pin, so its reset ends one cycle after the pin rises
        for when, tile, data in writes:
            if when > cycles:
                self.apply_write(tile, data)

    def end_of_reset(self, strap):
        self.strap = strap
        self.increment = cse_model.reset_phase_increment(strap)

    def block(self, offset, p0, threshold, taps=0, pp0=None, last=0, tile_mask=None, root_mask=7,
              period=0, lead=FIELD_GAP, writes=(), reset=None):
        """One block. writes: (offset, tile, data) against field 0, and a write
        before field 0 applies to this block. reset: (offset, cycles, strap,
        after_beat)."""
        pp0 = p0 % (1 << 18) if pp0 is None else pp0
        tile_mask = (1 << self.strap) if tile_mask is None else tile_mask | (1 << self.strap)
        if offset + self.length > self.samples.shape[1]:
            raise ValueError("block runs past the samples")
        fields = [p0 & cse_model.PHASE_MASK,
                  (pp0 & cse_model.POSITION_MASK) | (last << 18),
                  tile_mask | (root_mask << 8) | ((period & 127) << 11),
                  threshold & cse_model.PHASE_MASK,
                  (threshold >> 24) & 0x1FFFF]
        self.op(OP_BLOCK, offset | (taps << 16) | (lead << 20))
        for index, value in enumerate(fields):
            self.op(OP_FIELD, value | (index << 24))
        for when, tile, data in writes:
            self.write(tile, data, when)
            if when < 0:
                self.apply_write(tile, data)
        if reset is not None:
            kind = RESET_AFTER_FIRST_BEAT if reset[3] else RESET_IN_BLOCK
            self.op(OP_RESET, (reset[0] + 0x8000) | (reset[1] << 16) | (reset[2] << 32) | (kind << 35))
        self.op(OP_GO)

        _, tap_i, tap_q = self.tap_sets[taps]
        samples = self.samples[:, offset:offset + self.length]
        half_i, half_q, energy, _ = cse_model.block_correlations(samples, p0, [self.increment], tap_i, tap_q)
        beats, candidates = cse_model.tile_beats(self.strap, self.increment, half_i[0], half_q[0], energy[0],
                                                 threshold & ((1 << 41) - 1), root_mask, pp0, period, last,
                                                 tile_mask, self.lanes)
        timeline_end = 2 + lead + 2 * self.length - 1
        cut = reset is not None and (reset[3] or reset[0] > timeline_end)
        lost = reset is not None and not cut
        if not lost:
            self.expected += [beat | (BEAT_CUT if cut else 0) for beat in beats]
            self.blocks += 1
            self.candidates += len(candidates)
            for root, position, _, _ in candidates:
                self.lane_roots.add(((position - pp0) % (1 << 18), root))
        for when, tile, data in writes:
            if when >= 0 and (reset is None or when < reset[0]):
                self.apply_write(tile, data)
        if reset is not None:
            self.end_of_reset(reset[2])
        return energy[0]

    def write_files(self, folder, name, summary):
        folder.mkdir(parents=True, exist_ok=True)
        entries = [(OP_SAMPLE << 44) | word for word in pss.sample_words(self.samples)]
        for words, _, _ in self.tap_sets:
            entries += [(OP_TAP << 44) | word for word in words]
        entries += self.ops + [OP_END << 44]
        (folder / "prog.hex").write_text("".join(f"{entry:012x}\n" for entry in entries))
        lines = [f"{beat:017x}" for beat in self.expected] + [f"{BEAT_END_MARKER:017x}"]
        (folder / "cand.hex").write_text("\n".join(lines) + "\n")
        text = ["Generated by model/gen_cases.py from model/pss.py and model/cse_model.py. Do not edit.",
                "",
                f"tile case {name}: {summary}",
                f"LANES {self.lanes}, {self.samples.shape[1]} samples, {len(self.tap_sets)} replica sets",
                ""]
        text += [f"  {note}" for note in self.notes]
        text += ["", f"blocks with beats {self.blocks}, candidates {self.candidates}, "
                 f"cand_ beats {len(self.expected)}",
                 f"lanes and roots with a candidate: {len(self.lane_roots)} of {self.lanes * 3}"]
        (folder / "case.txt").write_text("\n".join(text) + "\n")


def random_samples(generator, count, scale=128):
    return generator.integers(-scale, scale, size=(4, count), dtype=np.int64)


def random_taps(generator):
    return [int(word) for word in generator.integers(0, 1 << 24, size=cse_model.TAPS)]


def engine_blocks(stream, lanes):
    """Block fields of a top-level case from the model, in order."""
    engine = cse_model.run(stream.words, lanes)
    return engine.blocks


def top_block(case, record, tile, **options):
    """A block of a top-level case, replayed at one tile."""
    beats_before = len(case.expected)
    case.block(record["p0"], record["p0"], record["threshold"], pp0=record["pp0"], last=record["last"],
               tile_mask=record["tile_mask"], root_mask=record["root_mask"], period=record["period"],
               **options)
    if options.get("reset") is None and tile in record["beats"]:
        if case.expected[beats_before:] != record["beats"][tile]:
            raise ValueError(f"tile beats differ from the engine's in block {record['block']}")


def tile_workload(lanes):
    tile = 5
    stream, _, _ = case_workload(lanes)
    case = TileCase(tile, lanes)
    case.add_samples(stream.samples[:, :stream.count])
    case.add_taps(pss.replica_words())
    records = engine_blocks(stream, lanes)
    paced = 70
    backlog = 32
    case.mode(CREDIT_SHORT, pace=SAMPLE_PACE)
    for index in range(paced + backlog):
        if index == 2:
            case.mark(MARK_POWER_START)
        if index == paced - 2:
            case.mark(MARK_POWER_END)
        if index == paced:
            case.mode(CREDIT_SHORT)
            case.mark(MARK_THROUGHPUT_START)
        if index == paced + backlog - 1:
            case.mark(MARK_THROUGHPUT_END)
        top_block(case, records[index], tile)
    case.drain()
    case.notes.append(f"blocks 0 to {paced - 1} of the top's workload case, one every {SAMPLE_PACE} cycles "
                      "(7.68 Msps at five lanes), power window from block 2 to block "
                      f"{paced - 2}")
    case.notes.append(f"blocks {paced} to {paced + backlog - 1} as fast as bc_ready allows, "
                      f"field 0 {TOP_START_GAP + 1} cycles after bc_ready rises, for the throughput figure")
    return case, "Full load at the service threshold factor, paced and then back to back."


def tile_flood(lanes):
    tile = 1
    stream, _, _ = case_flood(lanes)
    case = TileCase(tile, lanes)
    case.add_samples(stream.samples[:, :stream.count])
    case.add_taps(pss.replica_words())
    records = engine_blocks(stream, lanes)
    case.mode(CREDIT_LONG)
    for record in records[:10]:
        top_block(case, record, tile)
    case.drain()
    case.notes.append("blocks 0 to 9 of the top's flood case (threshold 0), credits returned late")
    return case, "Every lane and root a candidate in every block, with a full candidate FIFO."


def tile_threshold(lanes):
    tile = 6
    generator = np.random.default_rng(61)
    case = TileCase(tile, lanes)
    taps = case.add_taps(random_taps(generator))
    extreme = case.add_taps([0x888888] * cse_model.TAPS)
    case.mode(CREDIT_SHORT)
    blocks = 10
    offset = case.add_samples(random_samples(generator, blocks * lanes + case.length))
    for block in range(blocks):
        start = offset + block * lanes
        p0 = int(generator.integers(0, 1 << 24))
        energy = case.block(start, p0, (1 << 41) - 1, taps=taps, period=block)
        ranked = sorted(int(value) for value in energy.flatten())
        choice = ranked[int(generator.integers(0, len(ranked)))]
        threshold = [choice, choice - 1, choice + 1, ranked[len(ranked) // 2] | 0xFF,
                     ranked[0] - 1, 1 << 40, choice ^ 0x55, choice - 0x100][block % 8]
        case.block(start, p0, max(threshold, 0), taps=taps, period=block, root_mask=7)
    case.notes.append(f"{blocks} pairs of blocks of random full-scale samples and taps, each first with "
                      "the largest threshold and then with one set at, just below or just above an energy")

    full_scale = case.add_samples(np.full((4, case.length), -128, dtype=np.int64))
    zero = case.add_samples(np.zeros((4, case.length), dtype=np.int64))
    writes = [(-3, tile, 0)]
    case.block(full_scale, 0, 0, taps=extreme, writes=writes)
    case.block(full_scale, 1 << 23, (1 << 39) - 1, taps=extreme)
    case.block(zero, 12345, 0, taps=taps)
    case.drain()
    case.notes.append("full-scale samples of -128 and taps of -8 without rotation, at thresholds 0 and "
                      "2^39 - 1, and zero samples at threshold 0")
    return case, "Thresholds at and around the energies, all 41 bits, and the largest energies."


def tile_masks(lanes):
    tile = 3
    generator = np.random.default_rng(62)
    case = TileCase(tile, lanes)
    taps = case.add_taps(pss.replica_words((2, 0, 1)))
    blocks = 16
    count = blocks * 3 + case.length
    signal_samples = pss.receive_signal(count, [(10, 2, 1.0, 0.0), (14, 0, 0.8, 0.25), (19, 1, 0.9, 0.5)],
                                        OFFSET_HZ, AMPLITUDE, NOISE, 62)
    offset = case.add_samples(signal_samples)
    case.mode(CREDIT_SHORT, pass_junk=True)
    for block in range(blocks):
        root_mask = block % 8
        tile_mask = int(generator.integers(0, 256))
        pp0 = [0, (1 << 18) - 3, int(generator.integers(0, 1 << 18))][block % 3]
        p0 = int(generator.integers(0, 1 << 24))
        energy = case.block(offset + 3 * block, p0, (1 << 41) - 1, taps=taps, root_mask=root_mask)
        threshold = int(np.percentile(energy, 40))
        case.block(offset + 3 * block, p0, threshold, taps=taps, pp0=pp0, last=block % 2,
                   tile_mask=tile_mask, root_mask=root_mask, period=int(generator.integers(0, 128)))
    case.drain()
    case.notes.append(f"{blocks} pairs of blocks over three bursts of roots 2, 0 and 1, with root masks 0 to 7, "
                      "random tile masks, period numbers and pp0, and the last-block flag")
    return case, "Root and tile masks, block fields, and the bc_pass line changing between start beats."


def tile_config(lanes):
    tile = 4
    generator = np.random.default_rng(63)
    case = TileCase(tile, lanes)
    taps = case.add_taps(pss.replica_words())
    offset = case.add_samples(signal(20 * lanes + case.length, 80, 63, position=30))
    case.mode(CREDIT_AT_ONCE)

    def random_increment():
        return int(generator.integers(0, 1 << 24))

    plan = [
        [(-1, tile, random_increment())],
        [(-40, tile, random_increment()), (-39, 3, random_increment()), (-2, 5, random_increment())],
        [(0, tile, random_increment())],
        [(-6, tile, random_increment()), (-5, tile, random_increment()), (-4, tile, increment(OFFSET_HZ))],
        [(1, tile, random_increment()), (300, 0, random_increment())],
        [(-3, tile ^ 1, random_increment()), (-2, tile ^ 2, random_increment()),
         (-1, tile ^ 4, random_increment())],
        [(600, tile, random_increment()), (601, 7, random_increment())],
        [(-2, tile, 0x800000)],
        [(-2, tile, 0x7FFFFF)],
        [(-10, tile, increment(OFFSET_HZ))],
    ]
    p0_values = [0, (1 << 24) - 3, 1 << 23, (1 << 24) - 200, 77, 0xABCDEF, 5, 0x123456, 0xFFFFFF, 10]
    for index, writes in enumerate(plan):
        case.block(offset + 2 * lanes * index, p0_values[index], 1 << 22, taps=taps, writes=writes,
                   period=index)
    for index in range(4):
        case.configure(int(generator.integers(0, 8)), random_increment())
    case.configure(tile, 0x00C0DE)
    case.idle(40)
    case.block(offset, 0x1000, 1 << 22, taps=taps)
    case.drain()
    case.notes.append("phase increment writes before field 0 (down to the cycle before it), in the same "
                      "cycle, during the block and after it, to this tile and to others, with p0 near the "
                      "24-bit wrap")
    return case, "cfg_ writes by tile address and time against field 0."


def tile_reset(lanes):
    case = TileCase(0, lanes)
    taps = case.add_taps(pss.replica_words())
    low = 1 << 21
    offset = case.add_samples(signal(12 * lanes + case.length, 80, 64, position=12))
    case.mode(CREDIT_LONG, start_gap=0)
    timeline_end = 2 + FIELD_GAP + 2 * case.length - 1
    points = [(1, 0), (2 + FIELD_GAP + 100, 0), (2 + FIELD_GAP + case.length + 100, 0),
              (timeline_end, 0), (timeline_end + 20, 0), (5, 1), (30, 1)]
    for index, (point, after_beat) in enumerate(points):
        strap = index + 1
        case.drain()
        case.block(offset + lanes * index, 1000 * index, 0, taps=taps,
                   reset=(point, 24 + 3 * index, strap, bool(after_beat)))
        case.block(offset + lanes * index, 1000 * index, low, taps=taps)
    case.notes.append("resets in the field lead, in pass 0, in pass 1, at the last beat, in the walk "
                      "and while beats are sent, each changing the tile_id strap, then a block of the "
                      "new tile at once")

    # Writes around a reset
    case.drain()
    case.configure(case.strap, 0x0F0F0F)
    case.reset(21)
    case.block(offset, 77, low, taps=taps)
    case.drain()
    case.reset(21, writes=[(0, case.strap, 0x111111), (10, case.strap, 0x222222), (20, case.strap, 0x333333),
                           (22, case.strap, 0x123456)])
    case.block(offset, 78, low, taps=taps)
    case.drain()
    case.notes.append("a write just before a reset and writes while it is in effect are lost, and one in "
                      "the first cycle after the tile's reset ends applies")
    return case, "Resets in every part of a block, tile_id straps 0 to 7, writes around resets."


def tile_reset_min(lanes):
    case = TileCase(2, lanes)
    taps = case.add_taps(pss.replica_words())
    offset = case.add_samples(signal(10 * lanes + case.length, 80, 65, position=3))
    case.mode(CREDIT_SHORT, start_gap=0)
    minimum = RESET_MIN_CYCLES
    case.reset(minimum)
    case.block(offset, 0, 0, taps=taps)
    for step in range(8):
        case.drain()
        case.block(offset + lanes, 5, 0, taps=taps, reset=(step, minimum, 2, True))
        case.block(offset + 2 * lanes, 10, 1 << 20, taps=taps)
    for point in (0, 3, 2 + FIELD_GAP, 2 + FIELD_GAP + 255):
        case.drain()
        case.block(offset + 3 * lanes, 15, 0, taps=taps, reset=(point, minimum, 2, False))
    case.block(offset + 4 * lanes, 20, 0, taps=taps)
    case.drain()
    case.notes.append(f"resets of {minimum} cycles stepped through the first eight cycles of a candidate's "
                      "beats and at the start of the fields and passes, each followed by a block")
    return case, "Minimum-length resets from a random start state."


def tile_idle(lanes):
    tile = 7
    generator = np.random.default_rng(66)
    case = TileCase(tile, lanes)
    taps = case.add_taps(pss.replica_words())
    offset = case.add_samples(signal(8 * lanes + case.length, 80, 66, position=22))
    case.mode(CREDIT_SHORT, junk=True)
    case.idle(3000)
    for other in range(8):
        if other != tile:
            case.configure(other, int(generator.integers(0, 1 << 24)))
    case.idle(500)
    case.block(offset, 22, 1 << 22, taps=taps, lead=8)
    case.drain()
    case.idle(2000)
    case.configure(tile, increment(OFFSET_HZ))
    case.idle(300)
    case.block(offset + lanes, 27, 1 << 22, taps=taps, lead=40)
    case.mode(CREDIT_SHORT, junk=True, start_gap=200)
    case.block(offset + 2 * lanes, 32, 1 << 22, taps=taps, lead=200)
    case.drain()
    case.mode(CREDIT_AT_ONCE, junk=False)
    case.idle(1000)
    case.block(offset + 3 * lanes, 37, 1 << 22, taps=taps)
    case.drain()
    case.idle(500)
    case.notes.append("idle stretches with changing data lines, writes to the other tiles while idle, "
                      "field leads of 8, 40 and 200 cycles and a late start")
    return case, "Idle tile, writes to other tiles, long leads and gaps."


def tile_backpressure(lanes):
    tile = 0
    case = TileCase(tile, lanes)
    taps = case.add_taps(pss.replica_words())
    blocks = 12
    offset = case.add_samples(signal(blocks * lanes + case.length, 60, 67, position=8, interval=30))
    case.mode(CREDIT_LONG, pass_junk=True)
    for block in range(blocks):
        energy = case.block(offset + lanes * block, lanes * block, (1 << 41) - 1, taps=taps)
        threshold = int(np.percentile(energy, 50))
        case.mode([CREDIT_LONG, CREDIT_SHORT, CREDIT_AT_ONCE][block % 3], pass_junk=True,
                  start_gap=block % 4)
        case.block(offset + lanes * block, lanes * block, threshold, taps=taps, period=block % 3)
    case.drain()
    case.notes.append(f"{blocks} pairs of blocks with about half the lanes and roots candidates, credits "
                      "returned at once, soon or late, and blocks started 1 to 4 cycles after bc_ready")
    return case, "Back-pressure on the cand_ link."


TILE_CASES = {
    "workload": tile_workload,
    "flood": tile_flood,
    "threshold": tile_threshold,
    "masks": tile_masks,
    "config": tile_config,
    "reset": tile_reset,
    "reset_min": tile_reset_min,
    "idle": tile_idle,
    "backpressure": tile_backpressure,
}


CASES = {
    "full": case_full,
    "partial": case_partial,
    "idle": case_idle,
    "config": case_config,
    "flood": case_flood,
    "refiner": case_refiner,
    "replica": case_replica,
    "recover": case_recover,
    "workload": case_workload,
    "parser": case_parser,
    "defaults": case_defaults,
    "reenable": case_reenable,
    "statics": case_statics,
    "backlog": case_backlog,
    "queued": case_queued,
    "handoff": case_handoff,
}


def statistics(engine):
    blocks = engine.blocks
    per_block = [record["candidates"] for record in blocks]
    per_tile = [record["candidates"] / max(1, len(record["beats"])) for record in blocks
                if record["beats"]]
    return per_block, per_tile


def afc_hertz(word):
    return cse_model.signed(word, 24) * pss.SAMPLE_RATE / 2 ** 24


def write_case(folder, name, stream, values, summary, engine, lanes):
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = [data | (last << 32) | (flag << 33) for data, last, flag in stream.words]
    cse_model.write_hex(folder / "stim.hex", stimulus)
    cse_model.write_hex(folder / "res.hex", cse_model.result_entries(engine))
    cse_model.write_hex(folder / "afc.hex", engine.afc)
    lines = ["Generated by model/gen_cases.py from model/pss.py and model/cse_model.py. Do not edit.",
             "",
             f"case {name}: {summary}",
             f"LANES {lanes}, samples {stream.count}, carrier offset {OFFSET_HZ:.0f} Hz, "
             f"cell of root 1 at position {POSITION} or as noted, second burst {INTERVAL} samples later "
             f"at {SECOND_GAIN} amplitude",
             f"signal {AMPLITUDE:.0f} LSB rms, noise {NOISE:.0f} LSB rms for each antenna unless noted",
             "",
             "configuration before the first sample:"]
    lines += [f"  {key} = 0x{value:x}" for key, value in values.items()]
    lines += ["", "writes and packets:"]
    lines += [f"  {note}" for note in stream.notes]
    saturated = sum(record["saturated"] for record in engine.blocks)
    lines += ["", f"blocks {len(engine.blocks)}, candidates {sum(r['candidates'] for r in engine.blocks)}, "
              f"saturated rotator outputs {saturated}",
              f"expected reports {len(engine.results) // 3}, AFC words {len(engine.afc)}"]
    for index in range(0, len(engine.results), 3):
        word = engine.results[index][0]
        count = engine.results[index + 2][0] >> 16
        if word >> 26 & 1:
            lines.append(f"  report {count}: hypothesis {word >> 23 & 7}, root {word >> 21 & 3}, "
                         f"position {word & 0x3FFFF}")
        else:
            lines.append(f"  report {count}: nothing found")
    for word in engine.afc:
        lines.append(f"  afc {word:08x}: {afc_hertz(word):.0f} Hz, half-only {word >> 31}")
    (folder / "case.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=5)
    parser.add_argument("--out", help="default tests/cases, or build/model/cases-lanes-N for N other than 5")
    parser.add_argument("cases", nargs="*", help="case names, default all")
    arguments = parser.parse_args()

    lanes = arguments.lanes
    if arguments.out:
        output = pathlib.Path(arguments.out)
    elif lanes == 5:
        output = ROOT / "tests" / "cases"
    else:
        output = ROOT / "build" / "model" / f"cases-lanes-{lanes}"
    names = arguments.cases or list(CASES)
    print(f"LANES {lanes}, THRESHOLD {THRESHOLD}, output {output}")
    print(f"{'case':10} {'samples':>7} {'blocks':>6} {'cand/block min/mean/max':>24} "
          f"{'cand/tile':>9} {'reports':>7} {'afc':>4} {'seconds':>7}")
    for name in names:
        begin = time.time()
        stream, values, summary = CASES[name](lanes)
        engine = cse_model.run(stream.words, lanes)
        write_case(output / name, name, stream, values, summary, engine, lanes)
        per_block, per_tile = statistics(engine)
        if per_block:
            spread = f"{min(per_block)}/{np.mean(per_block):.1f}/{max(per_block)}"
            tile_mean = f"{np.mean(per_tile):.2f}" if per_tile else "-"
        else:
            spread, tile_mean = "-", "-"
        print(f"{name:10} {stream.count:7} {len(per_block):6} {spread:>24} {tile_mean:>9} "
              f"{len(engine.results) // 3:7} {len(engine.afc):4} {time.time() - begin:7.2f}")

    if arguments.cases:
        return
    print(f"{'tile case':12} {'blocks':>6} {'candidates':>10} {'beats':>6} {'lanes/roots':>11} {'seconds':>7}")
    for name, builder in TILE_CASES.items():
        begin = time.time()
        case, summary = builder(lanes)
        case.write_files(output / "tile" / name, name, summary)
        print(f"{name:12} {case.blocks:6} {case.candidates:10} {len(case.expected):6} "
              f"{len(case.lane_roots):11} {time.time() - begin:7.2f}")


if __name__ == "__main__":
    main()

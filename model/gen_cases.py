#!/usr/bin/env python3
# Testbench case files from the reference model

import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from falaise_model import (RESET_CONFIG, ROWS, SLOTS, Config, Counters,  # noqa: E402
                           clamp_sweeps, encode_record, play, run_window)

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
DEPTH = 8192

TAG_CONFIG = 0x01
TAG_CONFIG_DURING = 0x02
TAG_WINDOW = 0x03
TAG_CONFIG_NOWAIT = 0x04
TAG_CONFIG_SETTLE = 0x05
TAG_COUNTERS = 0x06
TAG_CONFIG_RACE = 0x07
TAG_RACE_OUTCOME = 0x08
TAG_FOLLOW_OUTCOME = 0x09
TAG_AFTER_IDLE = 0x0A
TAG_CONFIG_TRAFFIC = 0x0B
TAG_PENDING_BOUND = 0x0C
TAG_FLOW = 0x0D
TAG_LEAD = 0x0E
TAG_EITHER = 0x0F
TAG_BEAT = 0x10
TAG_RESULT = 0x20
TAG_RESET = 0x30
TAG_RESET_TRANSFER = 0x31
TAG_END = 0x3F

CORE = 1
BUS = 2
BOTH = 3
UNDER_TEST = 4

# A write reaches the core 4 to 20 clk cycles after the bench starts it, on either kit: up to one
# hclk cycle to start, the address and data phases, the launch and the two synchronizer flops.
ARRIVAL = range(4, 21)

# stream flows of the bench
FLOW_STEADY = 0
FLOW_GAPS = 5

PHASE_INTAKE = 0
PHASE_AFTER_LAST = 1
PHASE_OUTPUT = 2

REGISTER_ADDRESS = {"ctrl": 0x004, "pos_cut": 0x008, "score_cut": 0x00C, "cluster_mask": 0x010}


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.ctrl = 8
        self.pos_cut = RESET_CONFIG.pos_cut
        self.score_cut = RESET_CONFIG.score_cut
        self.cluster_mask = RESET_CONFIG.cluster_mask

    def write(self, address, value):
        if address == 0x004:
            self.ctrl = clamp_sweeps(value)
        elif address == 0x008:
            self.pos_cut = value & 0xFFFF
        elif address == 0x00C:
            self.score_cut = value & 0xFF
        elif address == 0x010:
            self.cluster_mask = value & 0x3FF

    def config(self):
        return Config.from_registers(self.ctrl, self.pos_cut, self.score_cut, self.cluster_mask)


def config_payload(ctrl, pos_cut, score_cut, cluster_mask):
    return (ctrl & 0xFF) | (pos_cut & 0xFFFF) << 8 | (score_cut & 0xFF) << 24 \
        | (cluster_mask & 0x3FF) << 32


class CaseFile:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.lines = []
        self.registers = Registers()
        self.config = RESET_CONFIG
        self.after_next = None
        self.windows = 0
        self.records = 0
        self.results = 0
        self.clones = 0
        self.dropped = 0
        self.limited = 0
        self.checks = 0
        self.counters = Counters()
        self.lengths = [0] * 9
        self.latencies = {}
        self.race_config = None

    def emit(self, tag, payload, comment=None):
        line = f"{tag:02x}_{payload & (2**64 - 1):016x}"
        if comment:
            line += f" // {comment}"
        self.lines.append(line)

    def set_config(self, ctrl=8, pos_cut=0x200, score_cut=0x40, cluster_mask=0, during=False):
        tag = TAG_CONFIG_DURING if during else TAG_CONFIG
        self.emit(tag, config_payload(ctrl, pos_cut, score_cut, cluster_mask),
                  f"config sweeps {ctrl} pos {pos_cut} score {score_cut} mask {cluster_mask:#x}")
        self.registers.write(0x004, ctrl)
        self.registers.write(0x008, pos_cut)
        self.registers.write(0x00C, score_cut)
        self.registers.write(0x010, cluster_mask)
        if during:
            self.after_next = self.registers.config()
        else:
            self.config = self.registers.config()

    def window(self, beats, note=""):
        result = run_window(beats, self.config)
        words = result.words
        assert result.latency < 0x80
        header = (len(beats) & 0xFFFF) | (len(words) & 0xFF) << 16 \
            | result.latency << 24 | result.sweep_limited << 31 \
            | (result.dropped & 0xFFFF) << 32 | (result.clones & 0xFF) << 48 \
            | (result.sweeps & 0xF) << 56 | (result.max_sweeps & 0xF) << 60
        limited = ", limited" if result.limited else ""
        self.emit(TAG_WINDOW, header, f"window {self.windows} {note}{limited}".rstrip())
        for number, (beat, kept) in enumerate(zip(beats, result.kept)):
            flags = (0 if kept else 2) | (1 if number == len(beats) - 1 else 0)
            self.emit(TAG_BEAT | flags, beat)
        for number, word in enumerate(words):
            self.emit(TAG_RESULT | (1 if number == len(words) - 1 else 0), word)
        self.windows += 1
        self.records += result.records
        self.results += len(words)
        self.dropped += result.dropped
        self.clones += result.clones
        self.limited += result.sweep_limited
        self.counters.count(result)
        for item in result.results:
            self.lengths[item.length] += 1
        self.latencies[result.latency] = self.latencies.get(result.latency, 0) + 1
        if self.after_next is not None:
            self.config = self.after_next
            self.after_next = None
        return result

    def window_with_reset(self, beats, which, phase, offset, first_write=None, note="reset victim"):
        registers = Registers()
        if not which & BUS:
            registers.__dict__.update(self.registers.__dict__)
        payload = which | phase << 8 | (offset & 0xFF) << 16
        if first_write:
            address, value = first_write
            registers.write(address, value)
            payload |= (address >> 2) << 24 | (value & 0xFFFFFFFF) << 32
        self.emit(TAG_RESET, payload, f"reset {which} phase {phase} offset {offset}")
        self.window(beats, note)
        self.registers = registers
        self.config = registers.config()
        if which & CORE:
            self.counters.clear()

    def reset_then_windows(self, victim, following, which, phase, offset, write=None,
                           note="reset victim"):
        """A reset during a window, with the windows behind it sent at once, so that TVALID is high
        while the core waits for its configuration. write is (values, delay), a set written delay
        clk cycles after the window's first beat; behind hresetn alone, the first window may run on
        it or on the reset set."""
        registers = Registers()
        if not which & BUS:
            registers.__dict__.update(self.registers.__dict__)
        written = None
        if write:
            values, delay = write
            self.emit(TAG_CONFIG_TRAFFIC, config_payload(*values) | (delay & 0xFF) << 48,
                      f"config sweeps {values[0]}, written {delay} clk after the window starts")
            written = Config.from_registers(*values)
        payload = which | (len(following) & 0xF) << 4 | phase << 8 | (offset & 0xFF) << 16
        self.emit(TAG_RESET, payload, f"reset {which} phase {phase} offset {offset}, "
                  f"{len(following)} windows behind")
        self.window(victim, note)
        self.registers = registers
        self.config = registers.config()
        if which & CORE:
            self.counters.clear()
        results = []
        for number, beats in enumerate(following):
            if number == 0 and written is not None:
                other = run_window(beats, written)
                alone = run_window(beats, self.config)
                assert other.words == alone.words and other.latency != alone.latency
                self.outcome(TAG_EITHER, other)
            results.append(self.window(beats, "behind the reset"))
        return results

    def write_later(self, write, delay=0):
        self.emit(TAG_CONFIG_NOWAIT, config_payload(*write) | (delay & 0xFF) << 48,
                  f"config, no wait, after {delay} hclk")
        for address, value in zip((0x004, 0x008, 0x00C, 0x010), write):
            self.registers.write(address, value)

    def race(self, values, delay, beats, note="racing the set"):
        old_config = self.config
        self.emit(TAG_CONFIG_RACE, config_payload(*values) | (delay & 0xFF) << 48,
                  f"config racing the next window, first beat after {delay} clk")
        for address, value in zip((0x004, 0x008, 0x00C, 0x010), values):
            self.registers.write(address, value)
        new_config = self.registers.config()

        # let the two sets differ in latency and limit alone
        old = run_window(beats, old_config)
        new = run_window(beats, new_config)
        assert old.words == new.words and old.latency != new.latency
        self.outcome(TAG_RACE_OUTCOME, new)
        self.window(beats, note)
        self.config = new_config
        self.race_config = old_config
        return old, new

    def outcome(self, tag, new):
        self.emit(tag, new.latency << 24 | new.sweep_limited << 31
                  | (new.sweeps & 0xF) << 56 | (new.max_sweeps & 0xF) << 60,
                  f"or on the new set: latency {new.latency}, limited {new.sweep_limited}")

    def after_idle(self):
        self.emit(TAG_AFTER_IDLE, 0, "next window after one idle cycle")

    def set_config_in_traffic(self, values, beats, note="written in traffic"):
        self.emit(TAG_CONFIG_TRAFFIC, config_payload(*values),
                  f"config sweeps {values[0]}, written during continuous traffic")
        old_config = self.config
        for address, value in zip((0x004, 0x008, 0x00C, 0x010), values):
            self.registers.write(address, value)
        new_config = self.registers.config()
        self.window(beats[0], f"{note}, old set")

        # allow the first window after the write either set, and hold the later ones to the new set
        old = run_window(beats[1], old_config)
        new = run_window(beats[1], new_config)
        assert old.words == new.words and old.latency != new.latency
        self.outcome(TAG_RACE_OUTCOME, new)
        self.window(beats[1], "first window after the write, either set")
        self.config = new_config
        return [self.window(items, "new set") for items in beats[2:]]

    def traffic(self, windows, writes, gaps=False, after_idle=(), lead=0, note="in traffic"):
        """Send windows back to back and write during them. Each write is (values, window, delay),
        started delay clk cycles after the edge that accepts that window's first beat, and only
        the registers that change are written. A window that the model puts on one set for every
        arrival gets that set alone, and any other window both."""
        registers = Registers()
        registers.__dict__.update(self.registers.__dict__)
        sets = []
        for values, window, delay in writes:
            self.emit(TAG_CONFIG_TRAFFIC, config_payload(*values) | (delay & 0xFF) << 48
                      | (window & 0xFF) << 56,
                      f"config sweeps {values[0]}, written {delay} clk after window {window} starts")
            for address, value in zip((0x004, 0x008, 0x00C, 0x010), values):
                registers.write(address, value)
            sets.append(registers.config())

        # run the model at every arrival of every set
        options = {"after_idle": after_idle, "offers": {0: lead}}
        if lead:
            self.emit(TAG_LEAD, lead, f"first beat after {lead} idle clk cycles")
        if gaps:
            options["gaps"] = lambda window, beat: 1 if beat else 0
        seen = [[] for _ in windows]
        for arrivals in itertools.product(ARRIVAL, repeat=len(writes)):
            timed = [(delay + arrival, config, window)
                     for (values, window, delay), arrival, config in zip(writes, arrivals, sets)]
            timings, takes = play(windows, timed, self.config, **options)
            assert len(takes) == len(writes)
            for number, timing in enumerate(timings):
                if timing.config not in seen[number]:
                    seen[number].append(timing.config)

        # put the earlier set first
        order = [self.config] + sets
        seen = [sorted(configs, key=order.index) for configs in seen]
        results = []
        for number, beats in enumerate(windows):
            if number in after_idle:
                self.after_idle()
            configs = seen[number]
            assert len(configs) <= 2 and (len(configs) == 1 or len(writes) == 1), configs
            if len(configs) == 2:
                old = run_window(beats, configs[0])
                new = run_window(beats, configs[1])
                assert old.words == new.words and old.latency != new.latency
                self.outcome(TAG_RACE_OUTCOME, new)
            self.config = configs[0]
            sets_note = "either set" if len(configs) == 2 else f"MAX_SWEEPS {configs[0].max_sweeps}"
            results.append(self.window(beats, f"{note}, {sets_note}"))
        self.registers = registers
        self.config = sets[-1]
        return results, seen

    def measure_pending(self):
        self.emit(TAG_PENDING_BOUND, 0, "time CFG_PENDING against its bound during the next windows")

    def flow(self, code):
        self.emit(TAG_FLOW, code, f"stream flow {code}")

    def settle_config(self):
        self.emit(TAG_CONFIG_SETTLE, 0, "wait for CFG_PENDING 0")
        self.config = self.registers.config()

    def window_with_test_reset(self, beats, which, phase, offset):
        self.emit(TAG_RESET, which | UNDER_TEST | phase << 8 | (offset & 0xFF) << 16,
                  f"reset {which} under test_mode, phase {phase} offset {offset}")
        self.window(beats, "resets held off by test_mode")

    def reset_in_transfer(self, which, kind, delay, write=None, writes=()):
        if write is not None:
            writes = (write,) + tuple(writes)
        for values in writes:
            self.write_later(values)
        if which & BUS:
            self.registers.reset()
        if which & CORE:
            self.counters.clear()
        payload = which | kind << 8 | (delay & 0xFF) << 16
        self.emit(TAG_RESET_TRANSFER, payload, f"reset {which} in transfer {kind} delay {delay}")
        self.config = self.registers.config()

    def check_counters(self, note=""):
        self.checks += 1
        self.emit(TAG_COUNTERS, self.counters.windows | self.counters.sweep_limited << 32,
                  f"counters: windows {self.counters.windows}, "
                  f"limited {self.counters.sweep_limited} {note}".rstrip())

    def write(self):
        self.check_counters("at the end")
        self.emit(TAG_END, 0)
        if len(self.lines) > DEPTH:
            raise SystemExit(f"{self.name}: {len(self.lines)} entries, limit {DEPTH}")
        path = os.path.join(CASE_DIR, self.name)
        with open(path, "w") as handle:
            handle.write(f"// Generated by model/gen_cases.py from fixed seeds, do not edit: {self.title}\n")
            for line in self.lines:
                handle.write(line + "\n")
        histogram = " ".join(f"{length}:{count}" for length, count in enumerate(self.lengths)
                             if count)
        latencies = " ".join(f"{cycles}:{count}" for cycles, count in sorted(self.latencies.items()))
        print(f"{self.name}: {self.windows} windows, {self.records} kept, {self.dropped} dropped, "
              f"{self.clones} clones, {self.limited} limited, lengths {histogram}, "
              f"latencies {latencies}, {self.checks} counter checks, {len(self.lines)} entries")


# record sources

def noise_record(rng, row):
    return encode_record(row, rng.randrange(0x10000), rng.randrange(-512, 512),
                         rng.randrange(-512, 512), rng.randrange(1024), rng.randrange(1024),
                         rng.randrange(32))


def track_records(rng, first_row, length, spread=60, jitter=6):
    position = rng.randrange(2000, 63000)
    step = rng.randrange(-spread, spread + 1)
    slope = rng.randrange(-400, 400)
    curve = rng.randrange(-300, 300)
    records = []
    for row in range(first_row, first_row + length):
        records.append([row, (position + (row - first_row) * step + rng.randrange(-4, 5)) & 0xFFFF,
                        slope + rng.randrange(-jitter, jitter + 1),
                        curve + rng.randrange(-jitter, jitter + 1),
                        rng.randrange(1024), rng.randrange(1024)])
    return records


def encode(fields, rng):
    row, position, slope, curve, cluster_a, cluster_b = fields
    slope = max(-512, min(511, slope))
    curve = max(-512, min(511, curve))
    return encode_record(row, position, slope, curve, cluster_a, cluster_b, rng.randrange(32))


def track_window(rng, counts, clone_share=0.3, noise_share=0.15, spread=60, order="shuffle",
                 jitter=6):
    """Fill each row to counts[row] with tracks, clones of them and noise."""
    free = list(counts)
    fields = []

    # lay tracks over free rows
    attempts = 0
    while attempts < 200 and sum(free) > 0:
        attempts += 1
        first = rng.randrange(ROWS)
        length = rng.randrange(2, ROWS + 1)
        span = [row for row in range(first, min(ROWS, first + length))]
        if len(span) < 2 or any(free[row] <= 0 for row in span):
            continue
        if rng.random() < noise_share * 2 and sum(free) < 8:
            break
        track = track_records(rng, first, len(span), spread, jitter)
        for record in track:
            free[record[0]] -= 1
        fields.extend(track)

    # clones share a cluster with a track and sit apart from it
    for row in range(ROWS):
        while free[row] > 0:
            carriers = [record for record in fields if record[0] == row]
            if carriers and rng.random() < clone_share / (clone_share + noise_share):
                source = rng.choice(carriers)
                clone = list(source)
                clone[1] = (source[1] + rng.choice((-1, 1)) * rng.randrange(700, 3000)) & 0xFFFF
                clone[4 if rng.random() < 0.5 else 5] = source[rng.choice((4, 5))]
                clone[4 + rng.randrange(2)] = rng.randrange(1024) if rng.random() < 0.3 \
                    else clone[4 + rng.randrange(2)]
                fields.append(clone)
            else:
                fields.append([row, rng.randrange(0x10000), rng.randrange(-512, 512),
                               rng.randrange(-512, 512), rng.randrange(1024), rng.randrange(1024)])
            free[row] -= 1

    beats = [encode(record, rng) for record in fields]
    if order == "shuffle":
        rng.shuffle(beats)
    elif order == "rows":
        beats.sort(key=lambda beat: (beat >> 56) & 7)
    return beats


def ghost_window(rng, counts, spread=40):
    """Tracks with ghost copies: shorter chains that reuse the track's cluster IDs."""
    free = list(counts)
    fields = []
    while True:
        first = rng.randrange(ROWS - 1)
        length = rng.randrange(3, ROWS + 1 - first) if ROWS - first > 3 else ROWS - first
        span = list(range(first, first + length))
        if any(free[row] < 2 for row in span):
            break
        track = track_records(rng, first, length, spread)
        for record in track:
            free[record[0]] -= 1
        fields.extend(track)
        ghost_first = rng.randrange(len(track) - 1)
        ghost_length = rng.randrange(1, len(track) - ghost_first + 1)
        offset = rng.choice((-1, 1)) * rng.randrange(900, 4000)
        for record in track[ghost_first:ghost_first + ghost_length]:
            ghost = list(record)
            ghost[1] = (record[1] + offset) & 0xFFFF
            if rng.random() < 0.5:
                ghost[4], ghost[5] = record[5], rng.randrange(1024)
            free[ghost[0]] -= 1
            fields.append(ghost)
    for row in range(ROWS):
        for _ in range(max(0, free[row])):
            fields.append([row, rng.randrange(0x10000), rng.randrange(-512, 512),
                           rng.randrange(-512, 512), rng.randrange(1024), rng.randrange(1024)])
    beats = [encode(record, rng) for record in fields]
    rng.shuffle(beats)
    return beats


def partial_counts(rng, low=0, high=SLOTS):
    counts = [rng.randrange(low, high + 1) for _ in range(ROWS)]
    if sum(counts) == 0:
        counts[rng.randrange(ROWS)] = 1
    return counts


def overflow_counts(rng):
    counts = partial_counts(rng, 2, SLOTS)
    for row in rng.sample(range(ROWS), rng.randrange(1, 4)):
        counts[row] = SLOTS + rng.randrange(1, 7)
    return counts


def overflow_beats(rng, counts, **options):
    """Window whose rows past S get extra records at random places in the stream."""
    base = [min(count, SLOTS) for count in counts]
    beats = track_window(rng, base, **options)
    for row, count in enumerate(counts):
        for _ in range(count - SLOTS):
            beats.insert(rng.randrange(len(beats) + 1), noise_record(rng, row))
    return beats


def sensitive_window(rng, configs, counts=None, attempts=400):
    """A small window whose results differ under every pair of the given configurations."""
    for attempt in range(attempts):
        window_counts = counts or partial_counts(rng, 1, 4 + attempt // 50)
        beats = track_window(rng, window_counts, clone_share=0.5, spread=rng.randrange(40, 600),
                             jitter=rng.randrange(4, 30))
        words = [tuple(run_window(beats, config).words) for config in configs]
        if len(set(words)) == len(words):
            return beats
    raise SystemExit("no window tells the configurations apart")


# directed tie windows

def record(row, position, slope=0, curve=0, cluster_a=0, cluster_b=0):
    return encode_record(row, position, slope, curve, cluster_a, cluster_b)


def tie_windows():
    windows = []

    # equal scores above and below, lowest slot wins
    windows.append(("equal scores up", [
        record(2, 1000, 10, 0, 1, 2), record(3, 1000, 14, 0, 3, 4), record(3, 1000, 6, 0, 5, 6),
        record(3, 1000, 12, 2, 7, 8), record(3, 1000, 8, -2, 9, 10)]))
    windows.append(("equal scores down", [
        record(4, 700, 0, 5, 1, 2), record(4, 700, 0, -5, 3, 4), record(4, 701, 5, 0, 3, 4),
        record(5, 700, 0, 0, 5, 6)]))
    windows.append(("lower slot wins in every row", [
        record(row, 3000 + slot, 0, 0, row * 8 + slot, 0x3FF - row * 8 - slot)
        for row in range(ROWS) for slot in range(SLOTS)]))
    windows.append(("better score in a higher slot", [
        record(0, 100, 0, 0), record(1, 100, 9, 0), record(1, 100, 3, 0), record(1, 100, 3, 1),
        record(1, 100, -3, 0)]))

    # equal chains never clone each other
    windows.append(("equal chains share clusters", [
        record(0, 100, 0, 0, 5, 6), record(1, 100, 0, 0, 5, 6), record(2, 100, 0, 0, 5, 6),
        record(0, 8000, 0, 0, 6, 5), record(1, 8000, 0, 0, 6, 5), record(2, 8000, 0, 0, 6, 5),
        record(5, 20000, 0, 0, 5, 5), record(6, 20000, 0, 0, 5, 5), record(7, 20000, 0, 0, 6, 6)]))
    windows.append(("singletons with one cluster", [
        record(row, 10000 * (row % 2) + 100 * row, 0, 0, 77, 77) for row in range(ROWS)]))

    # lowest source index among several longer chains
    windows.append(("lowest source", [
        record(5, 3000, 0, 0, 11, 12), record(6, 3000, 0, 0, 20, 21), record(7, 3000, 0, 0, 22, 23),
        record(1, 100, 0, 0, 30, 12), record(2, 100, 0, 0, 31, 32), record(3, 100, 0, 0, 33, 34),
        record(3, 60000, 0, 0, 12, 99), record(4, 60000, 0, 0, 98, 97),
        record(0, 6000, 0, 0, 99, 12)]))
    windows.append(("source by cluster b", [
        record(0, 100, 0, 0, 1, 500), record(1, 100, 0, 0, 2, 501), record(2, 100, 0, 0, 3, 502),
        record(3, 100, 0, 0, 4, 503), record(1, 9000, 0, 0, 5, 501), record(2, 9000, 0, 0, 502, 6),
        record(6, 30000, 0, 0, 503, 503)]))
    return windows


def cut_windows(pos_cut, score_cut):
    """Pairs exactly at and one past each cut."""
    beats = []
    base = 1000
    for row in range(0, ROWS - 1, 2):
        beats.append(record(row, base, 0, 0))
        beats.append(record(row + 1, base + pos_cut, score_cut // 2, -(score_cut - score_cut // 2)))
        beats.append(record(row, base + 20000, 0, 0))
        beats.append(record(row + 1, base + 20000 - pos_cut - 1, 0, 0))
        beats.append(record(row, base + 40000, 0, 0))
        beats.append(record(row + 1, base + 40000, score_cut + 1, 0))
        base += 3000
    return beats


def edge_window(pos_cut):
    """Every slot of four row pairs at the ends of the position field, at and one past each cut."""
    placements = ((0xFFFF - pos_cut, 0xFFFF), (pos_cut, 0), (0, pos_cut + 1),
                  (0xFFFF, 0xFFFF - pos_cut - 1))
    beats = []
    for pair, (lower, upper) in enumerate(placements):
        for slot in range(SLOTS):
            beats.append(record(2 * pair, lower, 7, -7, pair, slot))
            beats.append(record(2 * pair + 1, upper, 7, -7, pair + 8, slot + 8))
    return beats


def stale_windows(rng):
    """Full windows, each followed by one with every other row empty, so that the empty rows
    keep records of the window before that would be the best partners if they counted."""
    windows = []
    for empty in (1, 0):
        full = [record(row, 5000, 0, 0, rng.randrange(1024), rng.randrange(1024))
                for row in range(ROWS) for _ in range(SLOTS)]
        windows.append(("full, before empty rows", full))
        windows.append((f"rows {empty}, {empty + 2}, {empty + 4} and {empty + 6} empty", [
            record(row, 5000, 0, 0, rng.randrange(1024), rng.randrange(1024))
            for row in range(ROWS) if row % 2 != empty for _ in range(SLOTS)]))
    return windows


def wrap_window(field):
    """Differences of 260 between rows in slope or curvature, whose low bits alone score 4."""
    beats = []
    for row in range(ROWS):
        value = -200 if row % 2 else 60
        slope, curve = (value, 0) if field == "slope" else (0, value)
        for slot in range(SLOTS):
            beats.append(record(row, 7000, slope, curve, row * 8 + slot, 0x200 + row * 8 + slot))
    return beats


def dense_window(rng, spread):
    """Every record a candidate of every neighbour, with scores close together around a base."""
    beats = []
    for row in range(ROWS):
        slope = rng.randrange(-spread, spread + 1)
        curve = rng.randrange(-spread // 2, spread // 2 + 1)
        for _ in range(SLOTS):
            beats.append(record(row, 1000 + rng.randrange(0x40), slope + rng.randrange(-3, 4),
                                curve + rng.randrange(-3, 4), rng.randrange(1024), rng.randrange(1024)))
    rng.shuffle(beats)
    return beats


def chain_window(rng, lengths, step=3, clusters=None):
    """Straight chains of the given lengths, far apart, sharing clusters when asked."""
    beats = []
    position = 2000
    for number, length in enumerate(lengths):
        first = rng.randrange(ROWS - length + 1)
        shared = clusters[number] if clusters else None
        for row in range(first, first + length):
            cluster_a = shared if shared is not None else rng.randrange(1024)
            beats.append(record(row, position + row * step, 5, -5, cluster_a, rng.randrange(1024)))
        position += 6000
    rng.shuffle(beats)
    return beats


def clone_window(rng, length=2):
    """A chain and a lone record that shares its cluster, so that every counter moves."""
    row = rng.randrange(ROWS - length + 1)
    position = rng.randrange(0x1000, 0x7000)
    cluster = rng.randrange(1024)
    beats = [record(row, position, 5, 5, cluster, rng.randrange(1024))]
    for step in range(1, length):
        beats.append(record(row + step, position + 3 * step, 5, 5, rng.randrange(1024),
                            rng.randrange(1024)))
    beats.append(record(rng.randrange(ROWS), position + 0x8000, -200, 100, rng.randrange(1024),
                        cluster))
    rng.shuffle(beats)
    return beats


def staggered_window(rng, length):
    """A chain from row 0, lone clones of it above, and a record in row 7 that is no clone, so
    that CLONES rises one to three cycles before WINDOWS."""
    position = rng.randrange(0x1000, 0x3000)
    cluster = rng.randrange(1024)
    spare = [value for value in range(1024) if value != cluster]
    rng.shuffle(spare)
    beats = [record(row, position + 3 * row, 5, 5, cluster if row == 0 else spare.pop(), spare.pop())
             for row in range(length)]
    rows = sorted(rng.sample(range(length + 1, ROWS - 1), rng.randrange(1, 4)))
    for number, row in enumerate(rows):
        beats.append(record(row, position + 0x3000 * (number + 1), -200, 100, spare.pop(), cluster))
    beats.append(record(ROWS - 1, 0xF800, 200, -100, spare.pop(), spare.pop()))
    rng.shuffle(beats)
    return beats


def limited_window(case, rng):
    """A window one sweep short under the configuration in force, so that SWEEP_LIMITED moves."""
    setting = case.config.max_sweeps
    lengths = [setting + 1, 2] if setting < ROWS else [ROWS, 1]
    window = case.window(chain_window(rng, lengths), "one sweep short")
    assert window.limited == (setting < ROWS)
    return window


# case files

def workload():
    rng = random.Random(101)
    case = CaseFile("workload.hex", "full back-to-back windows")
    case.set_config(8, 0x200, 0x40, 0)
    case.measure_pending()
    for number in range(32):
        if number % 4 == 3:
            beats = ghost_window(rng, [SLOTS] * ROWS)
        else:
            beats = track_window(rng, [SLOTS] * ROWS, order="rows" if number % 5 == 0 else "shuffle")
        case.window(beats, "full")

    # full window, one record, full window, with TVALID high across both TLASTs
    case.window(track_window(rng, [SLOTS] * ROWS), "full before one record")
    case.window([noise_record(rng, 3)], "one record between full windows")
    case.window(track_window(rng, [SLOTS] * ROWS), "full after one record")
    case.write()


def partial():
    rng = random.Random(202)
    case = CaseFile("partial.hex", "partial, overflowing and single-record windows")
    case.set_config(8, 0x200, 0x40, 0)
    for row in (0, 7, 3):
        case.window([noise_record(rng, row)], "one record")
    for _ in range(10):
        case.window(track_window(rng, partial_counts(rng)), "partial")
    for _ in range(8):
        case.window(overflow_beats(rng, overflow_counts(rng)), "overflow")
    case.window([noise_record(rng, 4) for _ in range(SLOTS + 5)], "one row overflowing")
    case.window([record(row, 100, 0, 0, 1, 1) for row in (2, 2, 3)] * 5, "two rows overflowing")
    case.set_config(5, 0x400, 0x60, 0x00F)
    for _ in range(4):
        case.window(ghost_window(rng, partial_counts(rng, 2, SLOTS)), "partial ghosts")
    for _ in range(4):
        case.window(overflow_beats(rng, overflow_counts(rng), clone_share=0.5), "overflow")
    for row in (6, 1):
        case.window([noise_record(rng, row)], "one record")
    case.write()


def backpressure():
    rng = random.Random(303)
    case = CaseFile("backpressure.hex", "mixed windows for stream backpressure")
    case.set_config(8, 0x200, 0x40, 0)
    for number in range(30):
        kind = number % 5
        if kind == 0:
            beats = track_window(rng, [SLOTS] * ROWS)
        elif kind == 1:
            beats = track_window(rng, partial_counts(rng))
        elif kind == 2:
            beats = overflow_beats(rng, overflow_counts(rng))
        elif kind == 3:
            beats = ghost_window(rng, partial_counts(rng, 3, SLOTS))
        else:
            beats = [noise_record(rng, rng.randrange(ROWS))]
        case.window(beats)
        if number == 14:
            case.set_config(6, 0x300, 0x50, 0x003)
    case.write()


def core_reset():
    rng = random.Random(404)
    limits = random.Random(414)
    case = CaseFile("core_reset.hex", "core reset in mid-traffic")
    case.set_config(6, 0x380, 0x30, 0x001)
    case.window(track_window(rng, [SLOTS] * ROWS))
    plan = [
        (PHASE_INTAKE, 0), (PHASE_INTAKE, 7), (PHASE_INTAKE, 40),
        (PHASE_AFTER_LAST, 0), (PHASE_AFTER_LAST, 3), (PHASE_AFTER_LAST, 9),
        (PHASE_AFTER_LAST, 15), (PHASE_AFTER_LAST, 21), (PHASE_AFTER_LAST, 26),
        (PHASE_OUTPUT, 0), (PHASE_OUTPUT, 1), (PHASE_OUTPUT, 30), (PHASE_OUTPUT, 62),
    ]
    for number, (phase, offset) in enumerate(plan):
        first_write = (0x00C, 0x38) if number == 5 else None
        limited_window(case, limits)
        case.window_with_reset(track_window(rng, [SLOTS] * ROWS), CORE, phase, offset, first_write)
        configs = [case.registers.config(), RESET_CONFIG]
        case.window(sensitive_window(rng, configs), "after reset")
        case.check_counters("after rst_n")
    for phase, offset in ((PHASE_INTAKE, 10), (PHASE_AFTER_LAST, 2), (PHASE_OUTPUT, 5)):
        limited_window(case, limits)
        case.window_with_test_reset(track_window(rng, [SLOTS] * ROWS), CORE, phase, offset)
        case.check_counters("after rst_n under test_mode")

    # rst_n alone with the next windows offered from the release, TVALID high until the whole
    # configuration has been sent again and taken
    follow = random.Random(424)
    for phase, offset in ((PHASE_INTAKE, 4), (PHASE_INTAKE, 30), (PHASE_AFTER_LAST, 6),
                          (PHASE_OUTPUT, 3)):
        case.reset_then_windows(track_window(follow, [SLOTS] * ROWS), 
                                [track_window(follow, [SLOTS] * ROWS), chain_window(follow, [3, 1])],
                                CORE, phase, offset)
        case.check_counters("after rst_n with TVALID high")
    case.window(track_window(rng, partial_counts(rng)))
    case.write()


def bus_reset():
    rng = random.Random(505)
    limits = random.Random(515)
    case = CaseFile("bus_reset.hex", "bus reset in mid-traffic")
    plan = [
        (PHASE_INTAKE, 3, None), (PHASE_INTAKE, 50, None),
        (PHASE_AFTER_LAST, 0, None), (PHASE_AFTER_LAST, 8, (0x010, 0x0F0)),
        (PHASE_AFTER_LAST, 18, None), (PHASE_OUTPUT, 0, None),
        (PHASE_OUTPUT, 20, (0x008, 0x1234)), (PHASE_OUTPUT, 60, None),
    ]
    for phase, offset, first_write in plan:
        case.set_config(rng.choice((2, 3, 5)), rng.randrange(0x100, 0x800), rng.randrange(0x20, 0x70),
                        rng.choice((0, 1, 3, 0x300)))
        before = case.registers.config()
        registers = Registers()
        if first_write:
            registers.write(*first_write)
        configs = [before, registers.config()]
        case.window(sensitive_window(rng, configs, [SLOTS] * ROWS), "before reset")
        limited_window(case, limits)
        case.window_with_reset(track_window(rng, partial_counts(rng, 4, SLOTS)), BUS, phase,
                               offset, first_write)
        case.window(sensitive_window(rng, configs), "after reset")
        case.check_counters("after hresetn")
    for which, phase, offset in ((BUS, PHASE_INTAKE, 12), (BOTH, PHASE_OUTPUT, 3)):
        case.set_config(3, 0x300, 0x30, 0x001)
        configs = [case.registers.config(), RESET_CONFIG]
        case.window_with_test_reset(sensitive_window(rng, configs, [SLOTS] * ROWS), which, phase,
                                    offset)
        case.window(sensitive_window(rng, configs), "registers kept")
        case.check_counters("after a reset under test_mode")

    # hresetn alone in each of the last 30 output cycles of a window, with the next window
    # offered back to back, so that the reset set arrives while a beat is offered
    follow = random.Random(525)
    case.flow(FLOW_STEADY)
    case.set_config(8, 0x200, 0x40, 0)
    for offset in range(2, 32):
        victim = track_window(follow, [4] * ROWS)
        case.reset_then_windows(victim, [chain_window(follow, [2, 1])], BUS, PHASE_OUTPUT, offset)
        if offset % 10 == 1:
            case.check_counters("after hresetn late in the output")

    # hresetn reaching the core around the boundary at which a written set is taken: the next
    # window runs on the written set or on the reset set, and the one after on the reset set
    for offset in range(20, 42):
        victim = chain_window(follow, [8, 2])
        following = [chain_window(follow, [2, 1]), chain_window(follow, [2, 1])]
        results = case.reset_then_windows(victim, following, BUS, PHASE_AFTER_LAST, offset,
                                          write=((1, 0x200, 0x40, 0), 2))
        assert results[1].latency == 19
        case.check_counters(f"after hresetn at the boundary, offset {offset}")
    case.flow(2)
    case.write()


def both_resets():
    rng = random.Random(606)
    limits = random.Random(616)
    case = CaseFile("both_resets.hex", "both resets, and each reset during a transfer")
    case.set_config(4, 0x280, 0x38, 0x002)
    case.window(track_window(rng, [SLOTS] * ROWS))
    for phase, offset in ((PHASE_INTAKE, 20), (PHASE_AFTER_LAST, 5), (PHASE_OUTPUT, 10)):
        limited_window(case, limits)
        case.window_with_reset(track_window(rng, [SLOTS] * ROWS), BOTH, phase, offset)
        case.window(track_window(rng, partial_counts(rng)), "reset configuration")
        case.check_counters("after both resets")
        case.set_config(4, 0x280, 0x38, 0x002)

    # both resets, as at power-up, with the next window offered from the release
    follow = random.Random(626)
    for phase, offset in ((PHASE_INTAKE, 6), (PHASE_OUTPUT, 4)):
        case.reset_then_windows(track_window(follow, [SLOTS] * ROWS),
                                [track_window(follow, [SLOTS] * ROWS)], BOTH, phase, offset)
        case.check_counters("after both resets with TVALID high")
        case.set_config(4, 0x280, 0x38, 0x002)

    # each reset in each cycle of a configuration transfer
    for which, delays in ((CORE, range(16)), (BUS, range(8)), (BOTH, range(8))):
        for delay in delays:
            case.set_config(7, 0x300, 0x50, 0x000)
            old = case.registers.config()
            written = (7, 0x300, 0x18, 0x000) if delay % 2 else (3, 0x150, 0x28, 0x004)
            new = Config.from_registers(*written)
            case.reset_in_transfer(which, 0, delay, write=written)
            case.window(sensitive_window(rng, [old, new, RESET_CONFIG]), "config in force")
        case.check_counters(f"after resets {which} in configuration transfers")

    # each reset in each cycle of a transfer while a second write waits behind it
    for which, delays in ((CORE, range(16)), (BUS, range(8)), (BOTH, range(8))):
        for delay in delays:
            case.set_config(7, 0x300, 0x50, 0x000)
            old = case.registers.config()
            first = (7, 0x300, 0x20, 0x000)
            second = (7, 0x0C0, 0x20, 0x000)
            case.reset_in_transfer(which, 0, delay, writes=(first, second))
            configs = [old, Config.from_registers(*first), Config.from_registers(*second),
                       RESET_CONFIG]
            case.window(sensitive_window(rng, configs), "config in force after two writes")
        case.check_counters(f"after resets {which} with a second write waiting")

    # each reset in each cycle of a counter snapshot, with one sweep so that SWEEP_LIMITED moves
    for which, delays in ((CORE, range(16)), (BUS, range(8)), (BOTH, range(8))):
        for delay in delays:
            if case.registers.ctrl != 1:
                case.set_config(1, 0x200, 0x40, 0)
            case.window(track_window(rng, partial_counts(rng, 0, 2)), "counted")
            case.reset_in_transfer(which, 1, delay)
    case.window(track_window(rng, partial_counts(rng)))
    case.write()


def ahb():
    rng = random.Random(707)
    case = CaseFile("ahb.hex", "windows around the register tests")
    case.set_config(8, 0x200, 0x40, 0)
    for _ in range(4):
        case.window(track_window(rng, [SLOTS] * ROWS))
    case.set_config(0, 0xFFFF, 0xFF, 0x3FF)
    case.window(track_window(rng, partial_counts(rng)), "one sweep, everything matches")
    case.set_config(12, 0x000, 0x00, 0x000)
    case.window(track_window(rng, [SLOTS] * ROWS), "no position spread")
    case.window(chain_window(rng, [8, 8, 1]), "exact positions")

    # short windows, so that all four counters move between the reads of one sequence
    case.set_config(8, 0x200, 0x40, 0)
    for _ in range(40):
        case.window(clone_window(rng), "short, with a clone")
    case.check_counters()

    # limit chains of three at two sweeps, and settle chains of two in the last one
    case.set_config(2, 0x200, 0x40, 0)
    for number in range(40):
        length = 2 if number % 3 == 0 else 3
        window = case.window(clone_window(rng, length), f"short, chain of {length}")
        assert window.limited == (length == 3)
    case.check_counters()

    # raise CLONES just before WINDOWS and SWEEP_LIMITED, inside one snapshot period
    staggers = random.Random(717)
    for number in range(40):
        length = 2 if number % 3 == 0 else 3
        window = case.window(staggered_window(staggers, length), f"staggered, chain of {length}")
        assert window.limited == (length == 3)
        assert window.results[-1].row == ROWS - 1 and not window.results[-1].clone
        assert window.results[-2].clone
    case.write()


def config_changes():
    rng = random.Random(808)
    case = CaseFile("config.hex", "configuration written during windows")
    case.set_config(8, 0x200, 0x40, 0)
    sets = [(3, 0x100, 0x20, 0x001), (8, 0x600, 0x70, 0x000), (1, 0x200, 0x40, 0x3F0),
            (15, 0x050, 0x10, 0x000), (0, 0x200, 0x40, 0x000), (6, 0x800, 0x90, 0x00C)]
    for number, values in enumerate(sets):
        old = case.registers.config()
        new = Config.from_registers(*values)
        case.set_config(*values, during=True)
        case.window(sensitive_window(rng, [old, new], [SLOTS] * ROWS), "old set")
        case.window(sensitive_window(rng, [old, new], partial_counts(rng, 2, SLOTS)), "new set")
        if number % 2:
            case.set_config(*sets[number - 1])
            case.window(track_window(rng, partial_counts(rng)), "between windows")

    # a second write in each cycle of the first one's handshake, so that one meets the acknowledge
    for delay in range(14):
        case.set_config(8, 0x200, 0x40, 0)
        old = case.registers.config()
        first = (8, 0x200, 0x28, 0)
        second = (8, 0x0C0, 0x28, 0)
        case.write_later(first)
        case.write_later(second, delay)
        case.settle_config()
        configs = [old, Config.from_registers(*first), Config.from_registers(*second)]
        case.window(sensitive_window(rng, configs), f"second write after {delay} hclk")

    # write CTRL during a window whose limit changes with it
    limits = random.Random(818)
    case.check_counters()
    for old, new, lengths in ((8, 3, [4, 2]), (3, 8, [4, 1]), (8, 7, [8, 3]), (7, 8, [8, 7]),
                              (2, 1, [2, 2])):
        case.set_config(old, 0x200, 0x40, 0)
        case.set_config(new, 0x200, 0x40, 0, during=True)
        before = case.window(chain_window(limits, lengths), f"MAX_SWEEPS {old}, {new} written")
        after = case.window(chain_window(limits, lengths), f"MAX_SWEEPS {new}")
        assert before.limited != after.limited
        case.check_counters(f"after MAX_SWEEPS {old} and {new}")
    case.write()


def config_race():
    rng = random.Random(1212)
    case = CaseFile("config_race.hex", "configuration sets racing the first beat of a window")
    case.set_config(8, 0x200, 0x40, 0)

    # sweep the first beat across the arrival of a set that lowers MAX_SWEEPS to 1
    for delay in range(48):
        position = rng.randrange(0x1000, 0xF000)
        beats = [record(0, position, 5, -5, rng.randrange(1024), rng.randrange(1024)),
                 record(1, position + 3, 5, -5, rng.randrange(1024), rng.randrange(1024))]
        old, new = case.race((1, 0x200, 0x40, 0), delay, beats)
        assert (old.latency, old.limited, new.latency, new.limited) == (19, False, 17, True)

        # A single record is offered to the core at an edge with no beat accepted, so it also
        # catches a set taken while the input register holds a beat.
        if delay % 2 == 0:
            following = [record(rng.randrange(ROWS), rng.randrange(0x1000, 0xF000), 5, -5,
                                rng.randrange(1024), rng.randrange(1024))]
        else:
            following = chain_window(rng, [2, 1])
        # The set reaches the core before the racing window's boundary, so the next window and
        # the one after an idle cycle both run on it.
        third = chain_window(rng, [2, 1])
        for arrival in ARRIVAL:
            timings, takes = play([beats, following, third], [(arrival, new_config(case))],
                                  case.race_config, offers={0: delay}, after_idle=(2,))
            assert [timing.config.max_sweeps for timing in timings[1:]] == [1, 1]
        window = case.window(following, "back to back, on the new set")
        assert window.latency == 17

        case.after_idle()
        last = case.window(third, "after one idle cycle, on the new set")
        assert last.latency == 17 and last.limited
        case.check_counters(f"after the race at {delay} clk")
        case.set_config(8, 0x200, 0x40, 0)

    config_boundary(case, rng)
    case.write()


def new_config(case):
    return case.registers.config()


def config_boundary(case, rng):
    """Sets that reach the core in every cycle of a window and of the next one's start."""
    limits = random.Random(1414)

    # Sweep the write across a window of eight linked rows and the next window's first beat,
    # with TVALID high and with one-cycle gaps. CTRL goes from 8 to 1. The set arrives on the
    # hclk grid, so the delays around the boundary are swept more than once.
    for gaps, near in ((False, 24), (True, 34)):
        case.flow(FLOW_GAPS if gaps else FLOW_STEADY)
        delays = list(range(0, near, 2)) + list(range(near, near + 14)) * (2 if gaps else 3)
        for step, delay in enumerate(delays):
            windows = [chain_window(limits, [8, 2]), chain_window(limits, [2, 1]),
                       chain_window(limits, [2, 1])]

            # A lead of idle cycles moves the first beat against the hclk grid.
            results, seen = case.traffic(windows, [((1, 0x200, 0x40, 0), 0, delay)], gaps,
                                         after_idle=(1, 2) if gaps else (), lead=step % 7,
                                         note=f"boundary sweep, write after {delay} clk")
            assert [config.max_sweeps for config in seen[0]] == [8]
            assert results[0].latency == 24 and not results[0].limited
            case.check_counters(f"after the boundary sweep at {delay} clk")
            case.set_config(8, 0x200, 0x40, 0)
    case.flow(FLOW_STEADY)

    # write in the intake and in the output of full windows, then MAX_SWEEPS 8, 1 and 8
    for first, second, note in ((20, 0, "intake"), (100, 0, "output")):
        windows = [track_window(limits, [SLOTS] * ROWS) for _ in range(2)]
        results, seen = case.traffic(windows, [((1, 0x200, 0x40, 0), 0, first)],
                                     note=f"written in the {note}")
        assert [config.max_sweeps for configs in seen for config in configs] == [8, 1]
        case.check_counters(f"after a write in the {note}")
        case.set_config(8, 0x200, 0x40, 0)
    windows = [track_window(limits, [SLOTS] * ROWS) for _ in range(3)]
    results, seen = case.traffic(windows, [((1, 0x200, 0x40, 0), 0, 20), ((8, 0x200, 0x40, 0), 1, 20)],
                                 note="MAX_SWEEPS 8, 1, 8")
    assert [config.max_sweeps for configs in seen for config in configs] == [8, 1, 8]
    assert results[1].latency == 17 and results[1].limited and not results[0].limited
    case.check_counters("after MAX_SWEEPS 8, 1 and 8")

    # continuous traffic after a write in the first of six windows
    windows = [chain_window(limits, [2, 1]) for _ in range(6)]
    results, seen = case.traffic(windows, [((1, 0x200, 0x40, 0), 0, 2)], note="starvation")
    assert all(configs == [new_config(case)] for configs in seen[2:])
    case.check_counters("after six windows back to back")
    case.set_config(8, 0x200, 0x40, 0)

    # time CFG_PENDING while windows of 64 beats, one dropped in every row, follow back to back
    case.measure_pending()
    for _ in range(12):
        window = case.window(track_window(limits, [SLOTS + 1] * ROWS), "a record dropped in every row")
        assert window.dropped == ROWS
    case.check_counters("after windows with drops")


def config_starve():
    rng = random.Random(1313)
    case = CaseFile("config_starve.hex", "a configuration written during continuous traffic")

    # write MAX_SWEEPS 1 during the first of six windows sent back to back
    for step in range(3):
        case.set_config(8, 0x200, 0x40, 0)
        beats = [chain_window(rng, [2, 1]) for window in range(6)]
        later = case.set_config_in_traffic((1, 0x200, 0x40, 0), beats, f"step {step}")
        assert all(window.latency == 17 and window.limited for window in later)
        case.check_counters(f"after step {step}")
    case.write()


def sweeps():
    rng = random.Random(909)
    stops = random.Random(919)
    limits = random.Random(929)
    case = CaseFile("sweeps.hex", "MAX_SWEEPS below and at the chain lengths")
    for setting in (1, 2, 3, 4, 5, 6, 7, 8):
        case.set_config(setting, 0x200, 0x40, 0)
        case.window(chain_window(rng, [8, 7, 5, 3, 2, 6]), "long chains")
        case.window(chain_window(rng, [8, 4, 3, 8], clusters=[5, 5, 5, None]), "shared clusters")
        if setting <= 3:
            case.window(track_window(rng, [SLOTS] * ROWS, spread=30), "tracks")
            case.window(ghost_window(rng, [SLOTS] * ROWS), "ghosts")
        case.check_counters(f"MAX_SWEEPS {setting}, long chains")

        # stop the sweeps after each count up to the setting
        for longest in range(1, setting + 1):
            lengths = [longest, max(1, longest - 2), 1]
            window = case.window(chain_window(stops, lengths), f"longest chain {longest}")
            assert window.sweeps == longest and not window.limited

        # settle in exactly the last allowed sweep, which is not counted
        window = case.window(chain_window(limits, [setting, setting, 1]),
                             f"longest chain {setting}, settled in the last sweep")
        assert window.sweeps == setting and not window.limited
        case.check_counters(f"MAX_SWEEPS {setting}, settled by the last sweep")

        # stop one sweep short of the longest chain, which is counted
        if setting < ROWS:
            for lengths in ([setting + 1, 1], [setting + 1, setting, max(1, setting - 1)]):
                window = case.window(chain_window(limits, lengths),
                                     f"longest chain {setting + 1}, one sweep short")
                assert window.sweeps == setting and window.limited
            case.check_counters(f"MAX_SWEEPS {setting}, one sweep short")
    case.write()


def ties():
    rng = random.Random(1010)
    case = CaseFile("ties.hex", "tie rules and cuts at the limit")
    case.set_config(8, 0x200, 0x40, 0)
    for note, beats in tie_windows():
        case.window(beats, note)
    for pos_cut, score_cut in ((0x200, 0x40), (0x001, 0x00), (0x7FFF, 0xFE), (0x000, 0x01)):
        case.set_config(8, pos_cut, score_cut, 0)
        case.window(cut_windows(pos_cut, score_cut), "cuts at the limit")
    case.set_config(8, 0xFFFF, 0xFF, 0)
    case.window([record(0, 0, -512, -512), record(1, 0xFFFF, 511, 511),
                 record(2, 0, -512, -512, 1, 1), record(3, 0, 511, -512)], "saturated score")
    case.set_config(8, 0x200, 0x40, 0)
    for field in ("slope", "curve"):
        case.window(wrap_window(field), f"{field} differences beyond the score field")
    for note, beats in stale_windows(rng):
        case.window(beats, note)
    for pos_cut in (0x0000, 0x5A5A, 0x0123):
        case.set_config(8, pos_cut, 0x40, 0)
        case.window(edge_window(pos_cut), "position window at the field ends, every slot")
    case.set_config(8, 0x0020, 0xFF, 0)
    for number in range(16):
        case.window(dense_window(rng, 0 if number < 6 else 240), "near ties in every tree")
    case.set_config(8, 0x200, 0x40, 0x3FF)
    case.window(chain_window(rng, [3, 2, 1]), "mask matches every cluster")
    case.set_config(8, 0x200, 0x40, 0x200)
    case.window([record(0, 100, 0, 0, 0x001, 0x002), record(1, 100, 0, 0, 0x003, 0x004),
                 record(4, 9000, 0, 0, 0x201, 0x3FF), record(5, 20000, 0, 0, 0x3FE, 0x203)],
                "mask on the top bit")
    case.write()


def match_layout(chain_slots):
    """Positions of a window of chains of two (slots in chain_slots) and lone records."""
    places = {}
    position = 0x100
    for pair in range(ROWS // 2):
        for slot in range(SLOTS):
            if slot in chain_slots:
                places[(2 * pair, slot)] = position
                places[(2 * pair + 1, slot)] = position
                position += 0x400
            else:
                places[(2 * pair, slot)] = position
                places[(2 * pair + 1, slot)] = position + 0x400
                position += 0x800
    return places


def match_window(rng, chain_slots, ids):
    """Beats for the layout, each row in slot order, the rows interleaved at random."""
    places = match_layout(chain_slots)
    queues = [[record(row, places[(row, slot)], 5, -5, *ids[(row, slot)]) for slot in range(SLOTS)]
              for row in range(ROWS)]
    beats = []
    while any(queues):
        row = rng.choice([row for row in range(ROWS) if queues[row]])
        beats.append(queues[row].pop(0))
    return beats


def clusters():
    rng = random.Random(1111)
    case = CaseFile("clusters.hex", "every match line, every pairing of IDs, each bit both ways")
    case.set_config(8, 0x200, 0x40, 0)
    layouts = ((0, 2, 4, 6), (1, 3, 5))

    # near misses: every chain member one bit from a lone record, on each bit and pairing
    for chain_slots in layouts:
        entries = [(row, slot) for row in range(ROWS) for slot in chain_slots]
        keys = [(row, slot) for row in range(ROWS) for slot in range(SLOTS) if slot not in chain_slots]
        x = rng.randrange(1024)
        y = x ^ 0x2D3
        for flip in (0, 0x3FF):
            for crossed in (False, True):
                near_a, near_b = (y, x) if crossed else (x, y)
                near_a ^= flip
                near_b ^= flip
                used = {x ^ flip, y ^ flip}
                ids = {entry: (x ^ flip, y ^ flip) for entry in entries}
                for number, key in enumerate(keys):
                    far = rng.choice([value for value in range(1024) if value not in used
                                      and bin(value ^ x ^ flip).count("1") > 1
                                      and bin(value ^ y ^ flip).count("1") > 1])
                    if number < 10:
                        ids[key] = (near_a ^ 1 << number, far)
                    elif number < 20:
                        ids[key] = (far, near_b ^ 1 << (number - 10))
                    else:
                        ids[key] = (far, far ^ 0x155)
                window = case.window(match_window(rng, chain_slots, ids), "near misses")
                assert window.clones == 0

    # true matches: each entry and pairing with a value and its complement
    for chain_slots in layouts:
        entries = [(row, slot) for row in range(ROWS) for slot in chain_slots]
        keys = [(row, slot) for row in range(ROWS) for slot in range(SLOTS) if slot not in chain_slots]
        jobs = []
        for entry in entries:
            for side in range(2):
                for key_side in range(2):
                    value = rng.randrange(1024)
                    jobs += [(entry, side, key_side, value), (entry, side, key_side, value ^ 0x3FF)]
        rng.shuffle(jobs)
        while jobs:
            taken = []
            sides = set()
            values = set()
            for job in jobs:
                entry, side, key_side, value = job
                if len(taken) < len(keys) and (entry, side) not in sides and value not in values:
                    taken.append(job)
                    sides.add((entry, side))
                    values.add(value)
            for job in taken:
                jobs.remove(job)
            free = [value for value in range(1024) if value not in values]
            rng.shuffle(free)
            ids = {entry: [free.pop(), free.pop()] for entry in entries}
            sources = {}
            for key, (entry, side, key_side, value) in zip(keys, taken):
                ids[entry][side] = value
                pair = [free.pop(), free.pop()]
                pair[key_side] = value
                ids[key] = pair
                sources[key] = entry
            for key in keys[len(taken):]:
                ids[key] = [free.pop(), free.pop()]
            window = case.window(match_window(rng, chain_slots, {k: tuple(v) for k, v in ids.items()}),
                                 "true matches")
            for result in window.results:
                if (result.row, result.slot) in sources:
                    assert (result.source_row, result.source_slot) == sources[(result.row, result.slot)]
    case.write()


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    for build in (workload, partial, backpressure, core_reset, bus_reset, both_resets, ahb,
                  config_changes, config_race, config_starve, sweeps, ties, clusters):
        print(f"writing {build.__name__}")
        build()


if __name__ == "__main__":
    main()

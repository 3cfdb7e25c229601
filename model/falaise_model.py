# Falaise-TCR reference model

from dataclasses import dataclass, field

ROWS = 8
SLOTS = 7

# Latency of a window less its sweep cycles
LATENCY_BASE = 16

COUNTER_MODULUS = 1 << 32


def slot_width(slots=SLOTS):
    return 3 if slots <= 8 else 4


def signed10(value):
    value &= 0x3FF
    return value - 0x400 if value & 0x200 else value


def clamp_sweeps(value):
    value &= 0xF
    if value == 0:
        return 1
    return min(value, 8)


@dataclass(frozen=True)
class Config:
    max_sweeps: int = 8
    pos_cut: int = 0x200
    score_cut: int = 0x40
    cluster_mask: int = 0

    @classmethod
    def from_registers(cls, ctrl, pos_cut, score_cut, cluster_mask):
        return cls(clamp_sweeps(ctrl), pos_cut & 0xFFFF, score_cut & 0xFF,
                   cluster_mask & 0x3FF)


RESET_CONFIG = Config()


@dataclass
class Record:
    row: int
    position: int
    slope: int
    curve: int
    cluster_a: int
    cluster_b: int


def encode_record(row, position, slope, curve, cluster_a, cluster_b, reserved=0):
    return ((position & 0xFFFF)
            | (slope & 0x3FF) << 16
            | (curve & 0x3FF) << 26
            | (cluster_a & 0x3FF) << 36
            | (cluster_b & 0x3FF) << 46
            | (row & 0x7) << 56
            | (reserved & 0x1F) << 59)


def decode_record(word):
    return Record(row=(word >> 56) & 0x7,
                  position=word & 0xFFFF,
                  slope=signed10(word >> 16),
                  curve=signed10(word >> 26),
                  cluster_a=(word >> 36) & 0x3FF,
                  cluster_b=(word >> 46) & 0x3FF)


@dataclass
class Result:
    row: int
    slot: int
    above_slot: int = 0
    above_valid: bool = False
    above_mutual: bool = False
    below_slot: int = 0
    below_valid: bool = False
    below_mutual: bool = False
    length: int = 1
    clone: bool = False
    source_row: int = 0
    source_slot: int = 0

    def word(self, slots=SLOTS):
        width = slot_width(slots)
        fields = [
            (self.row, 3),
            (self.slot, width),
            (self.above_slot, width),
            (int(self.above_valid), 1),
            (int(self.above_mutual), 1),
            (self.below_slot, width),
            (int(self.below_valid), 1),
            (int(self.below_mutual), 1),
            (self.length, 4),
            (int(self.clone), 1),
            (self.source_row, 3),
            (self.source_slot, width),
        ]
        value = 0
        shift = 0
        for field_value, field_width in fields:
            value |= (field_value & ((1 << field_width) - 1)) << shift
            shift += field_width
        return value


@dataclass
class Window:
    results: list = field(default_factory=list)
    kept: list = field(default_factory=list)
    sweeps: int = 0
    max_sweeps: int = 8
    limited: bool = False

    # One cycle more than the sweeps run, unless they stopped at MAX_SWEEPS
    @property
    def latency(self):
        return LATENCY_BASE + min(self.max_sweeps, self.sweeps + 1)

    @property
    def words(self):
        return [result.word() for result in self.results]

    @property
    def records(self):
        return sum(self.kept)

    @property
    def dropped(self):
        return len(self.kept) - sum(self.kept)

    @property
    def clones(self):
        return sum(1 for result in self.results if result.clone)

    @property
    def sweep_limited(self):
        return int(self.limited)


@dataclass
class Counters:
    windows: int = 0
    records: int = 0
    dropped: int = 0
    clones: int = 0
    sweep_limited: int = 0

    # count a window whose last result was accepted
    def count(self, window):
        self.windows = (self.windows + 1) % COUNTER_MODULUS
        self.records = (self.records + window.records) % COUNTER_MODULUS
        self.dropped = (self.dropped + window.dropped) % COUNTER_MODULUS
        self.clones = (self.clones + window.clones) % COUNTER_MODULUS
        self.sweep_limited = (self.sweep_limited + window.sweep_limited) % COUNTER_MODULUS

    # clear them as rst_n does
    def clear(self):
        self.windows = self.records = self.dropped = self.clones = self.sweep_limited = 0


def pair_score(lower, upper):
    return min(255, abs(upper.slope - lower.slope) + abs(upper.curve - lower.curve))


def is_candidate(lower, upper, config):
    if abs(upper.position - lower.position) > config.pos_cut:
        return False
    return pair_score(lower, upper) <= config.score_cut


def best_partner(record, partners, config, record_is_lower):
    best = None
    best_score = None
    for slot, partner in enumerate(partners):
        lower, upper = (record, partner) if record_is_lower else (partner, record)
        if not is_candidate(lower, upper, config):
            continue
        score = pair_score(lower, upper)
        if best is None or score < best_score:
            best = slot
            best_score = score
    return best


def clusters_match(x, y, mask):
    return ((x ^ y) & ~mask & 0x3FF) == 0


def run_window(beats, config=RESET_CONFIG, slots=SLOTS):
    window = Window(max_sweeps=config.max_sweeps)

    # place records in slots
    rows = [[] for _ in range(ROWS)]
    for beat in beats:
        record = decode_record(beat)
        if len(rows[record.row]) < slots:
            rows[record.row].append(record)
            window.kept.append(True)
        else:
            window.kept.append(False)

    # best neighbours
    above = {}
    below = {}
    for row in range(ROWS):
        for slot, record in enumerate(rows[row]):
            if row < ROWS - 1:
                above[(row, slot)] = best_partner(record, rows[row + 1], config, True)
            else:
                above[(row, slot)] = None
            if row > 0:
                below[(row, slot)] = best_partner(record, rows[row - 1], config, False)
            else:
                below[(row, slot)] = None

    # mutual links
    link_up = {}
    link_down = {}
    for (row, slot), partner in above.items():
        mutual = partner is not None and below[(row + 1, partner)] == slot
        link_up[(row, slot)] = (row + 1, partner) if mutual else None
    for (row, slot), partner in below.items():
        mutual = partner is not None and above[(row - 1, partner)] == slot
        link_down[(row, slot)] = (row - 1, partner) if mutual else None

    # sweep chain counts
    up = {index: 0 for index in link_up}
    down = {index: 0 for index in link_up}
    for _ in range(config.max_sweeps):
        window.sweeps += 1
        new_up = {index: (up[link_up[index]] + 1 if link_up[index] else 0) for index in up}
        new_down = {index: (down[link_down[index]] + 1 if link_down[index] else 0)
                    for index in down}
        if new_up == up and new_down == down:
            break
        up, down = new_up, new_down
    else:
        # mark a window whose last allowed sweep still changed a count
        window.limited = True
    length = {index: up[index] + down[index] + 1 for index in up}

    # clone search in index order
    order = sorted(length)
    for index in order:
        row, slot = index
        record = rows[row][slot]
        result = Result(row=row, slot=slot, length=length[index])
        if above[index] is not None:
            result.above_slot = above[index]
            result.above_valid = True
            result.above_mutual = link_up[index] is not None
        if below[index] is not None:
            result.below_slot = below[index]
            result.below_valid = True
            result.below_mutual = link_down[index] is not None
        for other in order:
            if length[other] <= length[index]:
                continue
            candidate = rows[other[0]][other[1]]
            ids = (candidate.cluster_a, candidate.cluster_b)
            if any(clusters_match(mine, theirs, config.cluster_mask)
                   for mine in (record.cluster_a, record.cluster_b) for theirs in ids):
                result.clone = True
                result.source_row, result.source_slot = other
                break
        window.results.append(result)

    return window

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


# Stream timing and configuration takes

@dataclass
class Timing:
    """Edges of one window with m_axis_tready high. Edge n starts cycle n."""
    window: Window
    config: Config
    first_accept: int
    last_accept: int
    last_result: int

    @property
    def first_result(self):
        return self.last_accept + self.window.latency

    # the cycle after the edge that accepts the last result
    @property
    def boundary(self):
        return self.last_result

    @property
    def ready_rise(self):
        return self.last_result + 1


def play(windows, arrivals=(), config=RESET_CONFIG, gaps=None, offers=None, after_idle=(),
         slots=SLOTS):
    """Play windows back to back through the core with m_axis_tready high.

    arrivals holds (cycle, Config) for each set, in order: the set reaches the core in that cycle.
    An entry (cycle, Config, window) counts the cycle from the edge that accepts that window's
    first beat. gaps(window, beat) gives the cycles with TVALID low before a beat, and offers maps
    a window to the first cycle in which its first beat may be offered. A window in after_idle is
    offered one cycle after s_axis_tready rises, with TVALID low at that edge. Returns the timing
    of each window and the edge of each take.
    """
    pending = [list(arrival) + [None] * (3 - len(arrival)) for arrival in arrivals]
    takes = []
    timings = []
    working = config
    ready_from = 0
    free_from = 0

    # Take the waiting set at the end of the first allowed cycle from its arrival, where the
    # cycles from earliest to last_cycle are allowed.
    def take_until(last_cycle, earliest):
        nonlocal working
        while pending and pending[0][2] is None and max(pending[0][0], earliest) <= last_cycle:
            cycle, received, _ = pending.pop(0)
            edge = max(cycle, earliest) + 1
            assert not takes or edge > takes[-1], "a set arrived before the previous one was taken"
            takes.append(edge)
            working = received

    for number, beats in enumerate(windows):
        gap = gaps or (lambda window, beat: 0)
        offered = max(free_from, (offers or {}).get(number, 0)) + gap(number, 0)
        if number in after_idle:
            offered = max(offered, ready_from + 1)
        first = max(offered, ready_from) + 1

        # The cycles after ready rises and before the one whose edge accepts the beat are idle.
        take_until(first - 2, ready_from)
        for arrival in pending:
            if arrival[2] == number:
                arrival[0] += first
                arrival[2] = None
        result = run_window(beats, working, slots)
        edge = first
        for beat in range(1, len(beats)):
            edge += 1 + gap(number, beat)
        timing = Timing(result, working, first, edge, edge + result.latency + len(result.results))

        # a set that arrives while the window is in flight waits for its boundary
        take_until(timing.boundary, timing.boundary)
        timings.append(timing)
        ready_from = timing.ready_rise
        free_from = edge
    take_until(1 << 62, ready_from)
    return timings, takes


def window_period(timings):
    """The largest number of cycles between the first beats of successive windows."""
    return max(later.first_accept - earlier.first_accept
               for earlier, later in zip(timings, timings[1:]))


def config_clear(write, boundaries, clk_ps, hclk_ps, hclk_first=0, waiting=True):
    """The earliest hclk edge, in ps, at which the address phase of a STATUS read can end and
    return CFG_PENDING 0, for a write whose data phase ends at the hclk edge write.

    clk edges fall at multiples of clk_ps and hclk edges at hclk_first plus multiples of hclk_ps.
    boundaries lists the cycles in which the core may take a set, in order, as under continuous
    traffic. With waiting, an earlier set was launched at the edge that ends the write, so the
    write's own set goes out only once that one has been acknowledged.
    """
    def next_clk(time):
        return (time // clk_ps + 1) * clk_ps

    def next_hclk(time):
        return hclk_first + ((time - hclk_first) // hclk_ps + 1) * hclk_ps

    # Each synchronizer flop samples at the first edge after its input changed.
    def send(launch):
        arrival = next_clk(next_clk(launch)) // clk_ps
        cycle = next(cycle for cycle in boundaries if cycle >= arrival)
        return next_hclk(next_hclk((cycle + 1) * clk_ps))

    acknowledged = send(write) if waiting else write
    acknowledged = send(next_hclk(acknowledged))
    return next_hclk(acknowledged)


def clear_bound(clk_ps, hclk_ps, slots=SLOTS):
    """The specification's wait for CFG_PENDING 0 under continuous traffic, in ps."""
    return (2 * (16 * slots + 32) + 4) * clk_ps + 6 * hclk_ps

Release 1.2: take a configuration set at the window boundary in the model

The model gains the stream timing of the core with m_axis_tready high and the
rule of release 1.2 for a received set: it is taken at the end of the first
window boundary or idle cycle from its arrival, and a window runs on the set
in force at the edge that accepts its first beat. It also gives the wait for
CFG_PENDING = 0 across both synchronizers. Its checks cover a set arriving in
each phase, in the boundary cycle and at the next first beat, with TVALID
held high and with gaps, MAX_SWEEPS 8, 1 and 8 back to back, the window
period with and without dropped records, and the bound on CFG_PENDING. The
generator uses the model to give each window sent during a write the set, or
both sets, that the rule allows, and writes the window boundary cases, the
timing of CFG_PENDING and the resets with windows behind them.

--- a/model/falaise_model.py
+++ b/model/falaise_model.py
@@ -274,3 +274,122 @@
         window.results.append(result)
 
     return window
+
+
+# Stream timing and configuration takes
+
+@dataclass
+class Timing:
+    """Edges of one window with m_axis_tready high. Edge n starts cycle n."""
+    window: Window
+    config: Config
+    first_accept: int
+    last_accept: int
+    last_result: int
+
+    @property
+    def first_result(self):
+        return self.last_accept + self.window.latency
+
+    # the cycle after the edge that accepts the last result
+    @property
+    def boundary(self):
+        return self.last_result
+
+    @property
+    def ready_rise(self):
+        return self.last_result + 1
+
+
+def play(windows, arrivals=(), config=RESET_CONFIG, gaps=None, offers=None, after_idle=(),
+         slots=SLOTS):
+    """Play windows back to back through the core with m_axis_tready high.
+
+    arrivals holds (cycle, Config) for each set, in order: the set reaches the core in that cycle.
+    An entry (cycle, Config, window) counts the cycle from the edge that accepts that window's
+    first beat. gaps(window, beat) gives the cycles with TVALID low before a beat, and offers maps
+    a window to the first cycle in which its first beat may be offered. A window in after_idle is
+    offered one cycle after s_axis_tready rises, with TVALID low at that edge. Returns the timing
+    of each window and the edge of each take.
+    """
+    pending = [list(arrival) + [None] * (3 - len(arrival)) for arrival in arrivals]
+    takes = []
+    timings = []
+    working = config
+    ready_from = 0
+    free_from = 0
+
+    # Take the waiting set at the end of the first allowed cycle from its arrival, where the
+    # cycles from earliest to last_cycle are allowed.
+    def take_until(last_cycle, earliest):
+        nonlocal working
+        while pending and pending[0][2] is None and max(pending[0][0], earliest) <= last_cycle:
+            cycle, received, _ = pending.pop(0)
+            edge = max(cycle, earliest) + 1
+            assert not takes or edge > takes[-1], "a set arrived before the previous one was taken"
+            takes.append(edge)
+            working = received
+
+    for number, beats in enumerate(windows):
+        gap = gaps or (lambda window, beat: 0)
+        offered = max(free_from, (offers or {}).get(number, 0)) + gap(number, 0)
+        if number in after_idle:
+            offered = max(offered, ready_from + 1)
+        first = max(offered, ready_from) + 1
+
+        # The cycles after ready rises and before the one whose edge accepts the beat are idle.
+        take_until(first - 2, ready_from)
+        for arrival in pending:
+            if arrival[2] == number:
+                arrival[0] += first
+                arrival[2] = None
+        result = run_window(beats, working, slots)
+        edge = first
+        for beat in range(1, len(beats)):
+            edge += 1 + gap(number, beat)
+        timing = Timing(result, working, first, edge, edge + result.latency + len(result.results))
+
+        # a set that arrives while the window is in flight waits for its boundary
+        take_until(timing.boundary, timing.boundary)
+        timings.append(timing)
+        ready_from = timing.ready_rise
+        free_from = edge
+    take_until(1 << 62, ready_from)
+    return timings, takes
+
+
+def window_period(timings):
+    """The largest number of cycles between the first beats of successive windows."""
+    return max(later.first_accept - earlier.first_accept
+               for earlier, later in zip(timings, timings[1:]))
+
+
+def config_clear(write, boundaries, clk_ps, hclk_ps, hclk_first=0, waiting=True):
+    """The earliest hclk edge, in ps, at which the address phase of a STATUS read can end and
+    return CFG_PENDING 0, for a write whose data phase ends at the hclk edge write.
+
+    clk edges fall at multiples of clk_ps and hclk edges at hclk_first plus multiples of hclk_ps.
+    boundaries lists the cycles in which the core may take a set, in order, as under continuous
+    traffic. With waiting, an earlier set was launched at the edge that ends the write, so the
+    write's own set goes out only once that one has been acknowledged.
+    """
+    def next_clk(time):
+        return (time // clk_ps + 1) * clk_ps
+
+    def next_hclk(time):
+        return hclk_first + ((time - hclk_first) // hclk_ps + 1) * hclk_ps
+
+    # Each synchronizer flop samples at the first edge after its input changed.
+    def send(launch):
+        arrival = next_clk(next_clk(launch)) // clk_ps
+        cycle = next(cycle for cycle in boundaries if cycle >= arrival)
+        return next_hclk(next_hclk((cycle + 1) * clk_ps))
+
+    acknowledged = send(write) if waiting else write
+    acknowledged = send(next_hclk(acknowledged))
+    return next_hclk(acknowledged)
+
+
+def clear_bound(clk_ps, hclk_ps, slots=SLOTS):
+    """The specification's wait for CFG_PENDING 0 under continuous traffic, in ps."""
+    return (2 * (16 * slots + 32) + 4) * clk_ps + 6 * hclk_ps
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 # Testbench case files from the reference model
 
+import itertools
 import os
 import random
 import sys
@@ -8,7 +9,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from falaise_model import (RESET_CONFIG, ROWS, SLOTS, Config, Counters,  # noqa: E402
-                           clamp_sweeps, encode_record, run_window)
+                           clamp_sweeps, encode_record, play, run_window)
 
 CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 DEPTH = 8192
@@ -24,6 +25,10 @@
 TAG_FOLLOW_OUTCOME = 0x09
 TAG_AFTER_IDLE = 0x0A
 TAG_CONFIG_TRAFFIC = 0x0B
+TAG_PENDING_BOUND = 0x0C
+TAG_FLOW = 0x0D
+TAG_LEAD = 0x0E
+TAG_EITHER = 0x0F
 TAG_BEAT = 0x10
 TAG_RESULT = 0x20
 TAG_RESET = 0x30
@@ -35,6 +40,14 @@
 BOTH = 3
 UNDER_TEST = 4
 
+# A write reaches the core 4 to 20 clk cycles after the bench starts it, on either kit: up to one
+# hclk cycle to start, the address and data phases, the launch and the two synchronizer flops.
+ARRIVAL = range(4, 21)
+
+# stream flows of the bench
+FLOW_STEADY = 0
+FLOW_GAPS = 5
+
 PHASE_INTAKE = 0
 PHASE_AFTER_LAST = 1
 PHASE_OUTPUT = 2
@@ -156,6 +169,39 @@
         if which & CORE:
             self.counters.clear()
 
+    def reset_then_windows(self, victim, following, which, phase, offset, write=None,
+                           note="reset victim"):
+        """A reset during a window, with the windows behind it sent at once, so that TVALID is high
+        while the core waits for its configuration. write is (values, delay), a set written delay
+        clk cycles after the window's first beat; behind hresetn alone, the first window may run on
+        it or on the reset set."""
+        registers = Registers()
+        if not which & BUS:
+            registers.__dict__.update(self.registers.__dict__)
+        written = None
+        if write:
+            values, delay = write
+            self.emit(TAG_CONFIG_TRAFFIC, config_payload(*values) | (delay & 0xFF) << 48,
+                      f"config sweeps {values[0]}, written {delay} clk after the window starts")
+            written = Config.from_registers(*values)
+        payload = which | (len(following) & 0xF) << 4 | phase << 8 | (offset & 0xFF) << 16
+        self.emit(TAG_RESET, payload, f"reset {which} phase {phase} offset {offset}, "
+                  f"{len(following)} windows behind")
+        self.window(victim, note)
+        self.registers = registers
+        self.config = registers.config()
+        if which & CORE:
+            self.counters.clear()
+        results = []
+        for number, beats in enumerate(following):
+            if number == 0 and written is not None:
+                other = run_window(beats, written)
+                alone = run_window(beats, self.config)
+                assert other.words == alone.words and other.latency != alone.latency
+                self.outcome(TAG_EITHER, other)
+            results.append(self.window(beats, "behind the reset"))
+        return results
+
     def write_later(self, write, delay=0):
         self.emit(TAG_CONFIG_NOWAIT, config_payload(*write) | (delay & 0xFF) << 48,
                   f"config, no wait, after {delay} hclk")
@@ -185,17 +231,6 @@
                   | (new.sweeps & 0xF) << 56 | (new.max_sweeps & 0xF) << 60,
                   f"or on the new set: latency {new.latency}, limited {new.sweep_limited}")
 
-    def follow(self, beats, note="back to back, on the racing window's set"):
-        new_config = self.config
-        old = run_window(beats, self.race_config)
-        new = run_window(beats, new_config)
-        assert old.words == new.words and old.latency != new.latency
-        self.outcome(TAG_FOLLOW_OUTCOME, new)
-        self.config = self.race_config
-        self.window(beats, note)
-        self.config = new_config
-        return old, new
-
     def after_idle(self):
         self.emit(TAG_AFTER_IDLE, 0, "next window after one idle cycle")
 
@@ -217,6 +252,65 @@
         self.config = new_config
         return [self.window(items, "new set") for items in beats[2:]]
 
+    def traffic(self, windows, writes, gaps=False, after_idle=(), lead=0, note="in traffic"):
+        """Send windows back to back and write during them. Each write is (values, window, delay),
+        started delay clk cycles after the edge that accepts that window's first beat, and only
+        the registers that change are written. A window that the model puts on one set for every
+        arrival gets that set alone, and any other window both."""
+        registers = Registers()
+        registers.__dict__.update(self.registers.__dict__)
+        sets = []
+        for values, window, delay in writes:
+            self.emit(TAG_CONFIG_TRAFFIC, config_payload(*values) | (delay & 0xFF) << 48
+                      | (window & 0xFF) << 56,
+                      f"config sweeps {values[0]}, written {delay} clk after window {window} starts")
+            for address, value in zip((0x004, 0x008, 0x00C, 0x010), values):
+                registers.write(address, value)
+            sets.append(registers.config())
+
+        # run the model at every arrival of every set
+        options = {"after_idle": after_idle, "offers": {0: lead}}
+        if lead:
+            self.emit(TAG_LEAD, lead, f"first beat after {lead} idle clk cycles")
+        if gaps:
+            options["gaps"] = lambda window, beat: 1 if beat else 0
+        seen = [[] for _ in windows]
+        for arrivals in itertools.product(ARRIVAL, repeat=len(writes)):
+            timed = [(delay + arrival, config, window)
+                     for (values, window, delay), arrival, config in zip(writes, arrivals, sets)]
+            timings, takes = play(windows, timed, self.config, **options)
+            assert len(takes) == len(writes)
+            for number, timing in enumerate(timings):
+                if timing.config not in seen[number]:
+                    seen[number].append(timing.config)
+
+        # put the earlier set first
+        order = [self.config] + sets
+        seen = [sorted(configs, key=order.index) for configs in seen]
+        results = []
+        for number, beats in enumerate(windows):
+            if number in after_idle:
+                self.after_idle()
+            configs = seen[number]
+            assert len(configs) <= 2 and (len(configs) == 1 or len(writes) == 1), configs
+            if len(configs) == 2:
+                old = run_window(beats, configs[0])
+                new = run_window(beats, configs[1])
+                assert old.words == new.words and old.latency != new.latency
+                self.outcome(TAG_RACE_OUTCOME, new)
+            self.config = configs[0]
+            sets_note = "either set" if len(configs) == 2 else f"MAX_SWEEPS {configs[0].max_sweeps}"
+            results.append(self.window(beats, f"{note}, {sets_note}"))
+        self.registers = registers
+        self.config = sets[-1]
+        return results, seen
+
+    def measure_pending(self):
+        self.emit(TAG_PENDING_BOUND, 0, "time CFG_PENDING against its bound during the next windows")
+
+    def flow(self, code):
+        self.emit(TAG_FLOW, code, f"stream flow {code}")
+
     def settle_config(self):
         self.emit(TAG_CONFIG_SETTLE, 0, "wait for CFG_PENDING 0")
         self.config = self.registers.config()
@@ -579,6 +673,7 @@
     rng = random.Random(101)
     case = CaseFile("workload.hex", "full back-to-back windows")
     case.set_config(8, 0x200, 0x40, 0)
+    case.measure_pending()
     for number in range(32):
         if number % 4 == 3:
             beats = ghost_window(rng, [SLOTS] * ROWS)
@@ -660,6 +755,16 @@
         limited_window(case, limits)
         case.window_with_test_reset(track_window(rng, [SLOTS] * ROWS), CORE, phase, offset)
         case.check_counters("after rst_n under test_mode")
+
+    # rst_n alone with the next windows offered from the release, TVALID high until the whole
+    # configuration has been sent again and taken
+    follow = random.Random(424)
+    for phase, offset in ((PHASE_INTAKE, 4), (PHASE_INTAKE, 30), (PHASE_AFTER_LAST, 6),
+                          (PHASE_OUTPUT, 3)):
+        case.reset_then_windows(track_window(follow, [SLOTS] * ROWS), 
+                                [track_window(follow, [SLOTS] * ROWS), chain_window(follow, [3, 1])],
+                                CORE, phase, offset)
+        case.check_counters("after rst_n with TVALID high")
     case.window(track_window(rng, partial_counts(rng)))
     case.write()
 
@@ -695,6 +800,28 @@
                                     offset)
         case.window(sensitive_window(rng, configs), "registers kept")
         case.check_counters("after a reset under test_mode")
+
+    # hresetn alone in each of the last 30 output cycles of a window, with the next window
+    # offered back to back, so that the reset set arrives while a beat is offered
+    follow = random.Random(525)
+    case.flow(FLOW_STEADY)
+    case.set_config(8, 0x200, 0x40, 0)
+    for offset in range(2, 32):
+        victim = track_window(follow, [4] * ROWS)
+        case.reset_then_windows(victim, [chain_window(follow, [2, 1])], BUS, PHASE_OUTPUT, offset)
+        if offset % 10 == 1:
+            case.check_counters("after hresetn late in the output")
+
+    # hresetn reaching the core around the boundary at which a written set is taken: the next
+    # window runs on the written set or on the reset set, and the one after on the reset set
+    for offset in range(20, 42):
+        victim = chain_window(follow, [8, 2])
+        following = [chain_window(follow, [2, 1]), chain_window(follow, [2, 1])]
+        results = case.reset_then_windows(victim, following, BUS, PHASE_AFTER_LAST, offset,
+                                          write=((1, 0x200, 0x40, 0), 2))
+        assert results[1].latency == 19
+        case.check_counters(f"after hresetn at the boundary, offset {offset}")
+    case.flow(2)
     case.write()
 
 
@@ -711,6 +838,14 @@
         case.check_counters("after both resets")
         case.set_config(4, 0x280, 0x38, 0x002)
 
+    # both resets, as at power-up, with the next window offered from the release
+    follow = random.Random(626)
+    for phase, offset in ((PHASE_INTAKE, 6), (PHASE_OUTPUT, 4)):
+        case.reset_then_windows(track_window(follow, [SLOTS] * ROWS),
+                                [track_window(follow, [SLOTS] * ROWS)], BOTH, phase, offset)
+        case.check_counters("after both resets with TVALID high")
+        case.set_config(4, 0x280, 0x38, 0x002)
+
     # each reset in each cycle of a configuration transfer
     for which, delays in ((CORE, range(16)), (BUS, range(8)), (BOTH, range(8))):
         for delay in delays:
@@ -845,17 +980,84 @@
                                 rng.randrange(1024), rng.randrange(1024))]
         else:
             following = chain_window(rng, [2, 1])
-        old, new = case.follow(following)
-        assert old.latency in (18, 19) and new.latency == 17 and not old.limited
+        # The set reaches the core before the racing window's boundary, so the next window and
+        # the one after an idle cycle both run on it.
+        third = chain_window(rng, [2, 1])
+        for arrival in ARRIVAL:
+            timings, takes = play([beats, following, third], [(arrival, new_config(case))],
+                                  case.race_config, offers={0: delay}, after_idle=(2,))
+            assert [timing.config.max_sweeps for timing in timings[1:]] == [1, 1]
+        window = case.window(following, "back to back, on the new set")
+        assert window.latency == 17
 
         case.after_idle()
-        last = case.window(chain_window(rng, [2, 1]), "after one idle cycle, on the new set")
+        last = case.window(third, "after one idle cycle, on the new set")
         assert last.latency == 17 and last.limited
         case.check_counters(f"after the race at {delay} clk")
         case.set_config(8, 0x200, 0x40, 0)
+
+    config_boundary(case, rng)
     case.write()
 
 
+def new_config(case):
+    return case.registers.config()
+
+
+def config_boundary(case, rng):
+    """Sets that reach the core in every cycle of a window and of the next one's start."""
+    limits = random.Random(1414)
+
+    # Sweep the write across a window of eight linked rows and the next window's first beat,
+    # with TVALID high and with one-cycle gaps. CTRL goes from 8 to 1. The set arrives on the
+    # hclk grid, so the delays around the boundary are swept more than once.
+    for gaps, near in ((False, 24), (True, 34)):
+        case.flow(FLOW_GAPS if gaps else FLOW_STEADY)
+        delays = list(range(0, near, 2)) + list(range(near, near + 14)) * (2 if gaps else 3)
+        for step, delay in enumerate(delays):
+            windows = [chain_window(limits, [8, 2]), chain_window(limits, [2, 1]),
+                       chain_window(limits, [2, 1])]
+
+            # A lead of idle cycles moves the first beat against the hclk grid.
+            results, seen = case.traffic(windows, [((1, 0x200, 0x40, 0), 0, delay)], gaps,
+                                         after_idle=(1, 2) if gaps else (), lead=step % 7,
+                                         note=f"boundary sweep, write after {delay} clk")
+            assert [config.max_sweeps for config in seen[0]] == [8]
+            assert results[0].latency == 24 and not results[0].limited
+            case.check_counters(f"after the boundary sweep at {delay} clk")
+            case.set_config(8, 0x200, 0x40, 0)
+    case.flow(FLOW_STEADY)
+
+    # write in the intake and in the output of full windows, then MAX_SWEEPS 8, 1 and 8
+    for first, second, note in ((20, 0, "intake"), (100, 0, "output")):
+        windows = [track_window(limits, [SLOTS] * ROWS) for _ in range(2)]
+        results, seen = case.traffic(windows, [((1, 0x200, 0x40, 0), 0, first)],
+                                     note=f"written in the {note}")
+        assert [config.max_sweeps for configs in seen for config in configs] == [8, 1]
+        case.check_counters(f"after a write in the {note}")
+        case.set_config(8, 0x200, 0x40, 0)
+    windows = [track_window(limits, [SLOTS] * ROWS) for _ in range(3)]
+    results, seen = case.traffic(windows, [((1, 0x200, 0x40, 0), 0, 20), ((8, 0x200, 0x40, 0), 1, 20)],
+                                 note="MAX_SWEEPS 8, 1, 8")
+    assert [config.max_sweeps for configs in seen for config in configs] == [8, 1, 8]
+    assert results[1].latency == 17 and results[1].limited and not results[0].limited
+    case.check_counters("after MAX_SWEEPS 8, 1 and 8")
+
+    # continuous traffic after a write in the first of six windows
+    windows = [chain_window(limits, [2, 1]) for _ in range(6)]
+    results, seen = case.traffic(windows, [((1, 0x200, 0x40, 0), 0, 2)], note="starvation")
+    assert all(configs == [new_config(case)] for configs in seen[2:])
+    case.check_counters("after six windows back to back")
+    case.set_config(8, 0x200, 0x40, 0)
+
+    # time CFG_PENDING while windows of 64 beats, one dropped in every row, follow back to back
+    case.measure_pending()
+    for _ in range(12):
+        window = case.window(track_window(limits, [SLOTS + 1] * ROWS), "a record dropped in every row")
+        assert window.dropped == ROWS
+    case.check_counters("after windows with drops")
+
+
 def config_starve():
     rng = random.Random(1313)
     case = CaseFile("config_starve.hex", "a configuration written during continuous traffic")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,7 +7,8 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from falaise_model import (COUNTER_MODULUS, Config, Counters, RESET_CONFIG,  # noqa: E402
-                           clamp_sweeps, decode_record, encode_record, run_window, ROWS, SLOTS)
+                           clamp_sweeps, clear_bound, config_clear, decode_record, encode_record,
+                           play, run_window, window_period, ROWS, SLOTS)
 
 
 def record(row, position, slope=0, curve=0, cluster_a=0, cluster_b=0, reserved=0):
@@ -319,6 +320,145 @@
     assert counters == Counters(0, 4 + SLOTS - 1, 0, COUNTER_MODULUS - 1, 0)
 
 
+def chain_of(rows, position=500):
+    return [record(row, position + row, 5, -5, row, 40 + row) for row in range(rows)]
+
+
+def full_window(seed):
+    from gen_cases import track_window
+    return track_window(random.Random(seed), [SLOTS] * ROWS)
+
+
+def test_set_taken_at_window_boundary():
+    one = Config(max_sweeps=1)
+    windows = [chain_of(8), chain_of(2, 9000), chain_of(2, 20000)]
+    base, takes = play(windows)
+    assert not takes and [timing.window.latency for timing in base] == [24, 19, 19]
+    first, second, third = base
+
+    # a set arriving in each phase of the first window, and in its boundary cycle
+    phases = {
+        "first beat": first.first_accept,
+        "intake": first.first_accept + 3,
+        "compare": first.last_accept + 2,
+        "sweep": first.first_result - 2,
+        "output": first.first_result + 2,
+        "last result": first.last_result - 1,
+        "boundary": first.boundary,
+    }
+    for name, cycle in phases.items():
+        timings, takes = play(windows, [(cycle, one)])
+        assert takes == [first.ready_rise], name
+        assert [timing.config.max_sweeps for timing in timings] == [8, 1, 1], name
+        assert [timing.window.latency for timing in timings] == [24, 17, 17], name
+        assert [timing.window.limited for timing in timings] == [False, True, True], name
+        assert timings[1].first_accept == second.first_accept, name
+
+    # a set arriving at the edge that accepts the next window's first beat, or in the cycle
+    # that offers it, waits for that window's boundary
+    for cycle in (second.first_accept - 1, second.first_accept):
+        timings, takes = play(windows, [(cycle, one)])
+        assert takes == [second.ready_rise]
+        assert [timing.config.max_sweeps for timing in timings] == [8, 8, 1]
+
+    # a set arriving before the first beat is offered is taken at once
+    timings, takes = play(windows, [(0, one)], offers={0: 5})
+    assert takes == [1] and timings[0].config == one
+
+
+def test_set_taken_in_idle_cycle_with_gaps():
+    one = Config(max_sweeps=1)
+    windows = [chain_of(8), chain_of(3, 9000), chain_of(2, 20000)]
+
+    # one cycle with TVALID low between beats, and the next window offered after ready rises
+    gaps = {"gaps": lambda window, beat: 1 if beat else 0, "after_idle": (1, 2)}
+    base, _ = play(windows, **gaps)
+    first, second = base[0], base[1]
+    assert second.first_accept == first.ready_rise + 2
+    assert second.last_accept == second.first_accept + 2 * 2
+
+    # the boundary and the idle cycle after it both take the set before the next window
+    for cycle, edge in ((first.boundary, first.ready_rise), (first.ready_rise, first.ready_rise + 1)):
+        timings, takes = play(windows, [(cycle, one)], **gaps)
+        assert takes == [edge] and timings[1].config == one
+        assert [timing.first_accept for timing in timings[:2]] == [first.first_accept,
+                                                                   second.first_accept]
+
+    # the cycle that offers the first beat does not
+    timings, takes = play(windows, [(second.first_accept - 1, one)], **gaps)
+    assert takes == [second.ready_rise] and timings[1].config.max_sweeps == 8
+
+
+def test_sweeps_eight_one_eight_back_to_back():
+    one = Config(max_sweeps=1)
+    windows = [full_window(seed) for seed in (31, 32, 33)]
+    base, _ = play(windows)
+    arrivals = [(base[0].first_accept + 20, one),
+                (base[1].first_accept + 20, RESET_CONFIG)]
+    timings, takes = play(windows, arrivals)
+    assert [timing.config.max_sweeps for timing in timings] == [8, 1, 8]
+    assert takes == [timings[0].ready_rise, timings[1].ready_rise]
+    for timing in timings:
+        alone = run_window(windows[timings.index(timing)], timing.config)
+        assert (timing.window.latency, timing.window.limited) == (alone.latency, alone.limited)
+    assert timings[1].window.latency == 17 and timings[1].window.limited
+    assert timings[0].window.latency > 17 and not timings[0].window.limited
+
+
+def test_take_costs_no_cycle():
+    windows = [full_window(seed) for seed in range(40, 46)]
+    base, _ = play(windows)
+    assert window_period(base) <= 16 * SLOTS + 32
+    assert window_period(base) == 16 * SLOTS + 1 + max(timing.window.latency for timing in base[:-1])
+
+    # a set equal to the working one changes only the takes, never an edge
+    same = Config(pos_cut=0x200)
+    for cycle in range(0, base[2].boundary + 2):
+        timings, takes = play(windows, [(cycle, same)])
+        assert [timing.first_accept for timing in timings] == [timing.first_accept for timing in base]
+        assert len(takes) == 1
+
+
+def test_set_not_starved_by_continuous_traffic():
+    one = Config(max_sweeps=1)
+    windows = [chain_of(2, 1000 + 3000 * number) for number in range(6)]
+    base, _ = play(windows)
+    timings, takes = play(windows, [(base[0].first_accept + 2, one)])
+    assert [timing.config.max_sweeps for timing in timings] == [8, 1, 1, 1, 1, 1]
+    assert all(timing.window.latency == 17 for timing in timings[1:])
+
+
+def test_window_period_with_drops():
+    from gen_cases import track_window
+    rng = random.Random(50)
+
+    # eight records in every row keep 8 x S, and the dropped beats still take a cycle each
+    windows = [track_window(rng, [SLOTS + 1] * ROWS) for _ in range(4)]
+    timings, _ = play(windows)
+    latency = max(timing.window.latency for timing in timings[:-1])
+    assert window_period(timings) == 8 * (SLOTS + 1) + 8 * SLOTS + 1 + latency
+    assert window_period(timings) <= 8 * (SLOTS + 1) + 8 * SLOTS + 1 + 24
+
+
+def test_pending_clears_within_bound():
+    # the spec's period, and the longest with a record dropped in every row
+    dropping = 8 * (SLOTS + 1) + 8 * SLOTS + 1 + 24
+    for clk_ps, hclk_ps, period in ((5714, 20000, 16 * SLOTS + 32), (943, 2500, 16 * SLOTS + 32),
+                                    (5714, 20000, dropping), (943, 2500, dropping)):
+        boundaries = [100 + period * number for number in range(12)]
+        worst = 0
+        for hclk_first in range(0, hclk_ps, hclk_ps // 16):
+            for step in range(period * clk_ps // hclk_ps + 2):
+                write = hclk_first + (100 * clk_ps // hclk_ps + step) * hclk_ps
+                worst = max(worst, config_clear(write, boundaries, clk_ps, hclk_ps, hclk_first) - write)
+        assert worst <= clear_bound(clk_ps, hclk_ps), (clk_ps, worst)
+
+        # without an earlier set in flight one window period suffices
+        write = hclk_ps + 100 * clk_ps
+        alone = config_clear(write, boundaries, clk_ps, hclk_ps, 0, waiting=False) - write
+        assert alone <= (period + 3) * clk_ps + 3 * hclk_ps
+
+
 def main():
     tests = [(name, value) for name, value in globals().items()
              if name.startswith("test_") and callable(value)]

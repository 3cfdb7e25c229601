# Directed checks of the reference model

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from falaise_model import (COUNTER_MODULUS, Config, Counters, RESET_CONFIG,  # noqa: E402
                           clamp_sweeps, clear_bound, config_clear, decode_record, encode_record,
                           play, run_window, window_period, ROWS, SLOTS)


def record(row, position, slope=0, curve=0, cluster_a=0, cluster_b=0, reserved=0):
    return encode_record(row, position, slope, curve, cluster_a, cluster_b, reserved)


def by_index(window):
    return {(result.row, result.slot): result for result in window.results}


def test_record_fields():
    word = record(5, 0xBEEF, -3, 511, 0x3FF, 0x155, reserved=0x1F)
    decoded = decode_record(word)
    assert (decoded.row, decoded.position, decoded.slope, decoded.curve) == (5, 0xBEEF, -3, 511)
    assert (decoded.cluster_a, decoded.cluster_b) == (0x3FF, 0x155)
    assert word >> 59 == 0x1F


def test_result_word_packing():
    # a clone in row 1 slot 2, linked up to slot 0 and down to slot 3
    beats = [
        record(0, 100, 0, 0, 7, 7),
        record(0, 100, 0, 0, 7, 7),
        record(0, 100, 0, 0, 7, 7),
        record(0, 100, 5, 0, 1, 2),
        record(1, 9000, 0, 0, 40, 41),
        record(1, 9000, 0, 0, 42, 43),
        record(1, 100, 5, 0, 1, 2),
        record(2, 100, 5, 0, 60, 61),
        record(4, 2000, 0, 0, 1, 3),
        record(5, 2000, 0, 0, 3, 3),
        record(6, 2000, 0, 0, 3, 3),
        record(7, 2000, 0, 0, 3, 3),
    ]
    window = run_window(beats)
    results = by_index(window)
    target = results[(1, 2)]
    assert target.length == 3
    assert (target.above_slot, target.above_valid, target.above_mutual) == (0, True, True)
    assert (target.below_slot, target.below_valid, target.below_mutual) == (3, True, True)
    assert (target.clone, target.source_row, target.source_slot) == (True, 4, 0)
    expected = (1 | 2 << 3 | 0 << 6 | 1 << 9 | 1 << 10 | 3 << 11 | 1 << 14 | 1 << 15
                | 3 << 16 | 1 << 20 | 4 << 21 | 0 << 24)
    assert target.word() == expected
    assert results[(4, 0)].length == 4 and not results[(4, 0)].clone


def test_equal_scores_go_to_lower_slot():
    beats = [
        record(3, 1000, 10, 0),
        record(4, 1000, 14, 0),
        record(4, 1000, 6, 0),
        record(4, 1000, 12, 2),
    ]
    results = by_index(run_window(beats))
    assert results[(3, 0)].above_slot == 0 and results[(3, 0)].above_valid
    for slot in range(3):
        assert results[(4, slot)].below_valid and results[(4, slot)].below_slot == 0
    assert results[(3, 0)].above_mutual
    assert results[(4, 0)].below_mutual
    assert not results[(4, 1)].below_mutual and not results[(4, 2)].below_mutual

    beats = [
        record(2, 500, 0, 5),
        record(2, 500, 0, -5),
        record(3, 500, 0, 0),
    ]
    results = by_index(run_window(beats))
    assert results[(3, 0)].below_slot == 0 and results[(3, 0)].below_mutual
    assert results[(2, 1)].above_valid and not results[(2, 1)].above_mutual


def test_cuts_exactly_at_limit():
    config = Config(pos_cut=100, score_cut=20)
    beats = [
        record(0, 1000, 0, 0),
        record(1, 1100, 10, -10),
        record(0, 5000, 0, 0),
        record(1, 4900, 10, -11),
        record(0, 9000, 0, 0),
        record(1, 9101, 0, 0),
    ]
    results = by_index(run_window(beats, config))
    assert results[(0, 0)].above_valid and results[(0, 0)].above_slot == 0
    assert not results[(0, 1)].above_valid
    assert not results[(1, 1)].below_valid
    assert not results[(0, 2)].above_valid
    assert not results[(1, 2)].below_valid
    assert results[(0, 0)].length == 2


def test_score_saturates():
    config = Config(pos_cut=0xFFFF, score_cut=255)
    beats = [record(0, 0, -512, -512), record(1, 0xFFFF, 511, 511)]
    results = by_index(run_window(beats, config))
    assert results[(0, 0)].above_valid and results[(0, 0)].above_mutual
    config = Config(pos_cut=0xFFFF, score_cut=254)
    results = by_index(run_window(beats, config))
    assert not results[(0, 0)].above_valid


def test_equal_chains_never_clone():
    beats = [
        record(0, 100, 0, 0, 5, 6),
        record(1, 100, 0, 0, 5, 6),
        record(2, 100, 0, 0, 5, 6),
        record(0, 8000, 0, 0, 5, 9),
        record(1, 8000, 0, 0, 9, 9),
        record(2, 8000, 0, 0, 9, 9),
    ]
    window = run_window(beats)
    assert [result.length for result in window.results] == [3] * 6
    assert window.clones == 0


def test_lowest_source_index():
    beats = [
        record(5, 3000, 0, 0, 11, 12),
        record(6, 3000, 0, 0, 20, 21),
        record(7, 3000, 0, 0, 22, 23),
        record(1, 100, 0, 0, 30, 12),
        record(2, 100, 0, 0, 31, 32),
        record(3, 100, 0, 0, 33, 34),
        record(0, 6000, 0, 0, 99, 12),
    ]
    results = by_index(run_window(beats))
    assert results[(1, 0)].length == 3 and results[(5, 0)].length == 3
    lone = results[(0, 0)]
    assert lone.length == 1
    assert (lone.clone, lone.source_row, lone.source_slot) == (True, 1, 0)


def test_single_sweep_three_chain():
    beats = [record(2, 400, 1, 1), record(3, 410, 2, 1), record(4, 420, 3, 1, 9, 0)]
    window = run_window(beats, Config(max_sweeps=1))
    assert [result.length for result in window.results] == [2, 3, 2]
    assert window.results[0].clone and (window.results[0].source_row,
                                        window.results[0].source_slot) == (3, 0)
    assert window.results[2].clone
    window = run_window(beats, Config(max_sweeps=2))
    assert [result.length for result in window.results] == [3, 3, 3]
    assert window.clones == 0


def test_long_chain_settles_only_with_enough_sweeps():
    beats = [record(row, 100 + row, 0, 0, row, row) for row in range(8)]
    lengths = {}
    for sweeps in range(1, 9):
        window = run_window(beats, Config(max_sweeps=sweeps))
        lengths[sweeps] = [result.length for result in window.results]
    assert lengths[7] == [8] * 8 and lengths[8] == [8] * 8
    assert lengths[1] == [2, 3, 3, 3, 3, 3, 3, 2]
    assert lengths[3] == [4, 5, 6, 7, 7, 6, 5, 4]
    assert run_window(beats, Config(max_sweeps=8)).sweeps == 8
    short = [record(row, 100, 0, 0) for row in range(3)]
    assert run_window(short).sweeps == 3


def test_cluster_mask():
    beats = [
        record(0, 100, 0, 0, 0x100, 0x200),
        record(1, 100, 0, 0, 0x300, 0x300),
        record(6, 9000, 0, 0, 0x101, 0x3FF),
    ]
    window = run_window(beats)
    assert window.results[2].length == 1 and not window.results[2].clone
    window = run_window(beats, Config(cluster_mask=0x001))
    assert window.results[2].clone
    assert (window.results[2].source_row, window.results[2].source_slot) == (0, 0)
    window = run_window(beats, Config(cluster_mask=0x3FF))
    assert window.results[2].clone


def test_partial_and_overflowing_rows():
    beats = [record(3, position) for position in range(0, 11 * 4000, 4000)]
    beats.insert(4, record(0, 60000))
    window = run_window(beats)
    assert window.records == SLOTS + 1 and window.dropped == 11 - SLOTS
    assert window.kept == [True] * (SLOTS + 1) + [False] * (11 - SLOTS)
    assert [(result.row, result.slot) for result in window.results] == \
        [(0, 0)] + [(3, slot) for slot in range(SLOTS)]
    lone = run_window([record(7, 5)])
    assert lone.words == [7 | 1 << 16]


def test_reset_config_and_clamp():
    assert RESET_CONFIG == Config(8, 0x200, 0x40, 0)
    assert [clamp_sweeps(value) for value in (0, 1, 7, 8, 9, 15, 0x13)] == [1, 1, 7, 8, 8, 8, 3]


def test_position_window_at_field_ends():
    from gen_cases import edge_window
    for pos_cut in (0x0000, 0x0123):
        window = run_window(edge_window(pos_cut), Config(8, pos_cut, 0x40, 0))
        found = {(result.row, result.slot): result.above_valid for result in window.results}
        for slot in range(SLOTS):
            assert found[(0, slot)] and found[(2, slot)]
            assert not found[(4, slot)] and not found[(6, slot)]


def test_differences_beyond_score_field_saturate():
    from gen_cases import wrap_window
    for field in ("slope", "curve"):
        window = run_window(wrap_window(field))
        assert not any(result.above_valid or result.below_valid for result in window.results)


def test_sweep_count_and_latency():
    lone = [record(row, 9000 * row, 0, 0) for row in range(0, ROWS, 2)]
    cases = [
        (lone, 8, 1, 18),
        (lone, 1, 1, 17),
        (lone, 2, 1, 18),
        ([record(3, 500), record(4, 500)], 8, 2, 19),
        ([record(3, 500), record(4, 500)], 2, 2, 18),
        ([record(row, 500) for row in range(1, 4)], 8, 3, 20),
        ([record(row, 500) for row in range(1, 7)], 8, 6, 23),
        ([record(row, 500) for row in range(7)], 8, 7, 24),
        ([record(row, 500) for row in range(8)], 8, 8, 24),
        ([record(row, 500) for row in range(8)], 3, 3, 19),
        ([record(row, 500) for row in range(8)], 7, 7, 23),
        ([record(row, 500) for row in range(6)], 7, 6, 23),
    ]
    for beats, max_sweeps, sweeps, latency in cases:
        window = run_window(beats, Config(max_sweeps=max_sweeps))
        assert (window.sweeps, window.latency) == (sweeps, latency), \
            (len(beats), max_sweeps, window.sweeps, window.latency)


def test_sweep_count_follows_longest_chain():
    from gen_cases import ghost_window, partial_counts, track_window
    rng = random.Random(12)
    for number in range(200):
        if number % 2:
            beats = track_window(rng, partial_counts(rng))
        else:
            beats = ghost_window(rng, [SLOTS] * ROWS)
        longest = max(result.length for result in run_window(beats).results)
        settled = [result.length for result in run_window(beats).results]
        for max_sweeps in range(1, 9):
            window = run_window(beats, Config(max_sweeps=max_sweeps))
            assert window.sweeps == min(max_sweeps, longest)
            assert window.latency == 16 + min(max_sweeps, longest + 1)
            assert 17 <= window.latency <= 24
            assert window.limited == (longest > max_sweeps)

            # A window one sweep short has its final counts, but could not see that they were.
            partial = [result.length for result in window.results] != settled
            assert partial == (longest > max_sweeps + 1)


def test_limited_windows():
    # a window is limited only when its longest chain needs more than MAX_SWEEPS sweeps
    for rows in range(1, ROWS + 1):
        chain = [record(row, 500, 0, 0, row, row) for row in range(ROWS - rows, ROWS)]
        lone = [record(row, 30000 + 4000 * row, 0, 0) for row in range(ROWS - rows)]
        for max_sweeps in range(1, 9):
            window = run_window(chain + lone, Config(max_sweeps=max_sweeps))
            assert window.limited == (rows > max_sweeps), (rows, max_sweeps)
            assert window.sweep_limited == int(rows > max_sweeps)
            assert window.sweeps == min(rows, max_sweeps)

    # settled in the last allowed sweep, and one sweep short, at 1 and at 7
    pair = [record(3, 500), record(4, 500)]
    assert not run_window(pair[:1], Config(max_sweeps=1)).limited
    assert run_window(pair, Config(max_sweeps=1)).limited
    assert not run_window(pair, Config(max_sweeps=2)).limited
    seven = [record(row, 500) for row in range(7)]
    eight = [record(row, 500) for row in range(8)]
    assert not run_window(seven, Config(max_sweeps=7)).limited
    assert run_window(eight, Config(max_sweeps=7)).limited
    assert not run_window(eight, Config(max_sweeps=8)).limited
    assert not run_window(eight).limited

    # a short chain beside the long one does not change the verdict
    assert run_window(eight + [record(0, 9000), record(1, 9000)], Config(max_sweeps=7)).limited


def test_racing_window_outcomes():
    from gen_cases import CaseFile
    case = CaseFile("unused.hex", "racing window")
    beats = [record(0, 700, 5, -5, 1, 2), record(1, 703, 5, -5, 3, 4)]
    old, new = case.race((1, 0x200, 0x40, 0), 5, beats)

    # the two sets differ in latency and limit alone
    assert old.words == new.words
    assert (old.latency, old.limited, new.latency, new.limited) == (19, False, 17, True)
    assert case.config.max_sweeps == 1 and case.counters.sweep_limited == 0
    assert [line[:2] for line in case.lines] == ["07", "08", "03", "10", "11", "20", "21"]


def test_counters():
    counters = Counters()
    beats = [record(row, 500, 0, 0, row, 10 + row) for row in range(4)]
    beats += [record(6, 9000, 0, 0, 100, 101)] * (SLOTS + 2)
    window = run_window(beats, Config(max_sweeps=2))
    assert window.limited and window.dropped == 2
    counters.count(window)
    counters.count(run_window(beats))
    assert (counters.windows, counters.records, counters.dropped) == (2, 2 * (4 + SLOTS), 4)
    assert counters.sweep_limited == 1 and counters.clones == 0
    counters.clear()
    assert counters == Counters()

    # every counter wraps at 32 bits
    counters = Counters(COUNTER_MODULUS - 1, COUNTER_MODULUS - 1, COUNTER_MODULUS - 2,
                        COUNTER_MODULUS - 1, COUNTER_MODULUS - 1)
    counters.count(window)
    assert counters == Counters(0, 4 + SLOTS - 1, 0, COUNTER_MODULUS - 1, 0)


def chain_of(rows, position=500):
    return [record(row, position + row, 5, -5, row, 40 + row) for row in range(rows)]


def full_window(seed):
    from gen_cases import track_window
    return track_window(random.Random(seed), [SLOTS] * ROWS)


def test_set_taken_at_window_boundary():
    one = Config(max_sweeps=1)
    windows = [chain_of(8), chain_of(2, 9000), chain_of(2, 20000)]
    base, takes = play(windows)
    assert not takes and [timing.window.latency for timing in base] == [24, 19, 19]
    first, second, third = base

    # a set arriving in each phase of the first window, and in its boundary cycle
    phases = {
        "first beat": first.first_accept,
        "intake": first.first_accept + 3,
        "compare": first.last_accept + 2,
        "sweep": first.first_result - 2,
        "output": first.first_result + 2,
        "last result": first.last_result - 1,
        "boundary": first.boundary,
    }
    for name, cycle in phases.items():
        timings, takes = play(windows, [(cycle, one)])
        assert takes == [first.ready_rise], name
        assert [timing.config.max_sweeps for timing in timings] == [8, 1, 1], name
        assert [timing.window.latency for timing in timings] == [24, 17, 17], name
        assert [timing.window.limited for timing in timings] == [False, True, True], name
        assert timings[1].first_accept == second.first_accept, name

    # a set arriving at the edge that accepts the next window's first beat, or in the cycle
    # that offers it, waits for that window's boundary
    for cycle in (second.first_accept - 1, second.first_accept):
        timings, takes = play(windows, [(cycle, one)])
        assert takes == [second.ready_rise]
        assert [timing.config.max_sweeps for timing in timings] == [8, 8, 1]

    # a set arriving before the first beat is offered is taken at once
    timings, takes = play(windows, [(0, one)], offers={0: 5})
    assert takes == [1] and timings[0].config == one


def test_set_taken_in_idle_cycle_with_gaps():
    one = Config(max_sweeps=1)
    windows = [chain_of(8), chain_of(3, 9000), chain_of(2, 20000)]

    # one cycle with TVALID low between beats, and the next window offered after ready rises
    gaps = {"gaps": lambda window, beat: 1 if beat else 0, "after_idle": (1, 2)}
    base, _ = play(windows, **gaps)
    first, second = base[0], base[1]
    assert second.first_accept == first.ready_rise + 2
    assert second.last_accept == second.first_accept + 2 * 2

    # the boundary and the idle cycle after it both take the set before the next window
    for cycle, edge in ((first.boundary, first.ready_rise), (first.ready_rise, first.ready_rise + 1)):
        timings, takes = play(windows, [(cycle, one)], **gaps)
        assert takes == [edge] and timings[1].config == one
        assert [timing.first_accept for timing in timings[:2]] == [first.first_accept,
                                                                   second.first_accept]

    # the cycle that offers the first beat does not
    timings, takes = play(windows, [(second.first_accept - 1, one)], **gaps)
    assert takes == [second.ready_rise] and timings[1].config.max_sweeps == 8


def test_sweeps_eight_one_eight_back_to_back():
    one = Config(max_sweeps=1)
    windows = [full_window(seed) for seed in (31, 32, 33)]
    base, _ = play(windows)
    arrivals = [(base[0].first_accept + 20, one),
                (base[1].first_accept + 20, RESET_CONFIG)]
    timings, takes = play(windows, arrivals)
    assert [timing.config.max_sweeps for timing in timings] == [8, 1, 8]
    assert takes == [timings[0].ready_rise, timings[1].ready_rise]
    for timing in timings:
        alone = run_window(windows[timings.index(timing)], timing.config)
        assert (timing.window.latency, timing.window.limited) == (alone.latency, alone.limited)
    assert timings[1].window.latency == 17 and timings[1].window.limited
    assert timings[0].window.latency > 17 and not timings[0].window.limited


def test_take_costs_no_cycle():
    windows = [full_window(seed) for seed in range(40, 46)]
    base, _ = play(windows)
    assert window_period(base) <= 16 * SLOTS + 32
    assert window_period(base) == 16 * SLOTS + 1 + max(timing.window.latency for timing in base[:-1])

    # a set equal to the working one changes only the takes, never an edge
    same = Config(pos_cut=0x200)
    for cycle in range(0, base[2].boundary + 2):
        timings, takes = play(windows, [(cycle, same)])
        assert [timing.first_accept for timing in timings] == [timing.first_accept for timing in base]
        assert len(takes) == 1


def test_set_not_starved_by_continuous_traffic():
    one = Config(max_sweeps=1)
    windows = [chain_of(2, 1000 + 3000 * number) for number in range(6)]
    base, _ = play(windows)
    timings, takes = play(windows, [(base[0].first_accept + 2, one)])
    assert [timing.config.max_sweeps for timing in timings] == [8, 1, 1, 1, 1, 1]
    assert all(timing.window.latency == 17 for timing in timings[1:])


def test_window_period_with_drops():
    from gen_cases import track_window
    rng = random.Random(50)

    # eight records in every row keep 8 x S, and the dropped beats still take a cycle each
    windows = [track_window(rng, [SLOTS + 1] * ROWS) for _ in range(4)]
    timings, _ = play(windows)
    latency = max(timing.window.latency for timing in timings[:-1])
    assert window_period(timings) == 8 * (SLOTS + 1) + 8 * SLOTS + 1 + latency
    assert window_period(timings) <= 8 * (SLOTS + 1) + 8 * SLOTS + 1 + 24


def test_pending_clears_within_bound():
    # the spec's period, and the longest with a record dropped in every row
    dropping = 8 * (SLOTS + 1) + 8 * SLOTS + 1 + 24
    for clk_ps, hclk_ps, period in ((5714, 20000, 16 * SLOTS + 32), (943, 2500, 16 * SLOTS + 32),
                                    (5714, 20000, dropping), (943, 2500, dropping)):
        boundaries = [100 + period * number for number in range(12)]
        worst = 0
        for hclk_first in range(0, hclk_ps, hclk_ps // 16):
            for step in range(period * clk_ps // hclk_ps + 2):
                write = hclk_first + (100 * clk_ps // hclk_ps + step) * hclk_ps
                worst = max(worst, config_clear(write, boundaries, clk_ps, hclk_ps, hclk_first) - write)
        assert worst <= clear_bound(clk_ps, hclk_ps), (clk_ps, worst)

        # without an earlier set in flight one window period suffices
        write = hclk_ps + 100 * clk_ps
        alone = config_clear(write, boundaries, clk_ps, hclk_ps, 0, waiting=False) - write
        assert alone <= (period + 3) * clk_ps + 3 * hclk_ps


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

"""Tests of the router model and of the top model's routing."""

import random

import pytest

from model import router
from model.router import (EVENT_MODE, EVENT_OVERFLOW, EVENT_SKIP, Router, level_discard,
                          mode_word, overflow_word, parse_event, resume_discard, skip_word, steps)
from model.slot import CARR_FREQ, CODE_FREQ, CODE_LEN, CTRL, GOLD_R1, Lane
from model.top import MEMCODE_DATA0, MEMCODE_ROW, RegisterError, Top


def test_steps_count_rates():
    print("steps of mixed-rate samples")
    assert steps([(0, 0)]) == 1
    assert steps([(0, 1)]) == 2
    assert steps([(0, 0), (0, 1), (0, 1), (0, 0)]) == 6
    assert steps([(0, 1)] * 4) == router.MAX_STEPS


@pytest.mark.parametrize("level, start, expected", [
    (13, 8, 4), (10, 8, 3), (9, 8, 2), (5, 8, 1), (2, 0, 2), (16, 1, 4), (1, 0, 1),
])
def test_level_discard(level, start, expected):
    print(f"level {level}, start {start}")
    assert level_discard(level, start) == expected


def test_resume_discard_limits():
    print("resume discard is 0 to 4")
    assert [resume_discard(n) for n in (-1, 0, 1, 3, 4, 5, 9)] == [0, 0, 1, 3, 4, 4, 4]


def test_event_word_fields():
    print("event word layout")
    word = skip_word(0x89ABCDEF, 3, 5, 1)
    assert word >> 124 == 4
    assert (word >> 117) & 0x7F == 0
    assert (word >> 108) & 0xF == EVENT_SKIP
    assert (word >> 64) & 0xFFFFFFFF == 0x89ABCDEF
    assert word & 0xFFFF == 0x135
    event = parse_event(word)
    assert (event.code, event.turn, event.discarded, event.steps, event.resume) == (EVENT_SKIP, 0x89ABCDEF, 3, 5, 1)
    assert parse_event(mode_word(7, 1)).mode == 1
    assert parse_event(mode_word(7, 1)).code == EVENT_MODE
    assert parse_event(overflow_word(9, 70000)).lost == 0xFFFF
    assert parse_event(overflow_word(9, 2)).code == EVENT_OVERFLOW


def test_event_word_rejects_other_kinds():
    print("parse_event refuses kinds 1 to 3")
    with pytest.raises(ValueError):
        parse_event(1 << 124)


def test_turn_numbers_and_sync():
    print("sync goes out on the turn numbered SYNC_TURN only")
    r = Router()
    r.arm_sync(5)
    turns = [r.normal(n, 0) for n in range(10)]
    assert [t.number for t in turns] == list(range(10))
    assert [t.sync for t in turns] == [n == 5 for n in range(10)]
    assert not r.sync_armed


def test_sync_on_skip_turn_moves_to_next_normal_turn():
    print("sync deferred past a skip turn")
    r = Router()
    r.arm_sync(2)
    r.normal(0)
    r.normal(1)
    turn, _ = r.skip([(2, 0)])
    assert turn.number == 2 and not turn.sync and turn.skip == 1
    turn = r.normal(3)
    assert turn.number == 3 and turn.sync


def test_rearm_clears_deferred_sync():
    print("a new SYNC_TURN write replaces a deferred sync")
    r = Router()
    r.arm_sync(0)
    r.skip([(0, 0)])
    r.arm_sync(10)
    assert not r.normal(0).sync


def test_skip_bounds():
    print("skip turns discard one to four samples")
    r = Router()
    with pytest.raises(ValueError):
        r.skip([])
    with pytest.raises(ValueError):
        r.skip([(0, 0)] * 5)


def test_run_consumes_samples_in_order():
    print("run with skips at turns 3 and 7")
    rng = random.Random(5)
    samples = [(rng.getrandbits(32), rng.getrandbits(1)) for _ in range(30)]
    r = Router()
    turns = r.run(samples, {3: 2, 7: 4})
    normal = [t for t in turns if t.skip == 0]
    skipped = [t for t in turns if t.skip != 0]
    assert [t.number for t in turns] == list(range(len(turns)))
    assert [t.number for t in skipped] == [3, 7]
    assert skipped[0].skip == steps(samples[3:5])
    assert skipped[1].skip == steps(samples[8:12])
    expected = samples[0:3] + samples[5:8] + samples[12:]
    assert [(t.data, t.rate) for t in normal] == expected
    assert r.skip_count == 2


def test_run_takes_skips_from_event_words():
    print("run driven by parsed skip events")
    samples = [(n, 0) for n in range(12)]
    event = parse_event(skip_word(4, 3, 3, 1))
    turns = Router().run(samples, {4: event})
    assert turns[4].skip == 3
    assert [t.data for t in turns if t.skip == 0] == [0, 1, 2, 3, 7, 8, 9, 10, 11]


def test_skip_turn_advances_like_the_discarded_samples():
    print("skip turn phase equals normal turns over the same samples")
    samples = [(0x11111111, 0), (0x22222222, 1), (0x33333333, 1), (0x44444444, 0)]
    lanes = [Lane(), Lane()]
    for lane in lanes:
        lane.write(0, CARR_FREQ, 0x0123_4567)
        lane.write(0, CODE_FREQ, 0x0010_0000)
        lane.write(0, CODE_LEN, 1023)
        lane.write(0, GOLD_R1, 0x0001_0009)
        lane.write(0, CTRL, 1)
        lane.turn(0, sync=True)
    for data, rate in samples:
        lanes[0].turn(data, rate)
    lanes[1].turn(0, skip=steps(samples))
    a, b = lanes[0].slots[0], lanes[1].slots[0]
    assert (a.carr_phase, a.code_phase, a.fetch) == (b.carr_phase, b.code_phase, b.fetch)


def test_top_memory_code_halves():
    print("MEMCODE writes replace one half of a row")
    top = Top()
    top.write(MEMCODE_ROW, 5 << 8 | 3)
    for k, value in enumerate((0x0000FFFF, 0x12345678, 0xAAAA5555, 0xDEADBEEF)):
        top.write(MEMCODE_DATA0 + 4 * k, value)
    row = top.memory_row(5, 3)
    assert row == 0x12345678_0000FFFF
    top.write(MEMCODE_ROW, 1 << 16 | 5 << 8 | 3)
    top.write(MEMCODE_DATA0 + 12, 0xDEADBEEF)
    row = top.memory_row(5, 3)
    assert row == 0xDEADBEEF_AAAA5555_12345678_0000FFFF
    assert top.memory_code(5, 12) == 0x5555_FFFF
    assert top.memory_code(5, 15) == 0xDEAD_1234
    top.write(MEMCODE_ROW, 5 << 8 | 3)
    top.write(MEMCODE_DATA0 + 12, 0)
    assert top.memory_row(5, 3) == 0xDEADBEEF_AAAA5555_12345678_0000FFFF
    assert top.memory_row(5, 4) == 0
    assert top.read(MEMCODE_ROW) == 5 << 8 | 3


def test_top_register_map():
    print("register map and ERROR cases")
    top = Top()
    assert top.read(0x0000) == 0x434C4A43
    for address in (0x002C, 0x0054, 0x0060, 0x0200, 0x0FFC, 0x2800, 0x3C00, 0x4C00, 0xFFFC, 0x0002):
        with pytest.raises(RegisterError):
            top.read(address)
    top.write(0x1000 + 0x40 * 37 + 4 * CARR_FREQ, 0xCAFE)
    assert top.lanes[3].read(1, CARR_FREQ) == 0xCAFE
    assert top.read(0x1000 + 0x40 * 37 + 4 * 12) == 0
    top.write(0x000C, 3)
    assert top.read(0x0008) & 8
    for n in range(5):
        top.turn(n)
    assert top.read(0x0010) == 5
    assert not top.read(0x0008) & 8


def test_top_skip_and_mode_events():
    print("top model reports the switch and its skip turn")
    top = Top()
    top.turn(0)
    top.mode_change(1)
    top.skip([(1, 0), (2, 1)], resume=True)
    events = [parse_event(w) for w in top.take(4)]
    assert [(e.code, e.turn) for e in events] == [(EVENT_MODE, 1), (EVENT_SKIP, 1)]
    assert (events[1].discarded, events[1].steps, events[1].resume) == (2, 3, 1)
    assert top.read(0x0020) == 1


def test_top_feeds_lane_dumps_to_the_collector():
    print("dumps of lane 3 slot 1 reach channel 37 of the collector")
    top = Top()
    base = 0x1000 + 0x40 * 37
    top.write(base + 4 * CODE_FREQ, 0x4000_0000)
    top.write(base + 4 * CODE_LEN, 8)
    top.write(base + 4 * GOLD_R1, 0x0001_0009)
    top.write(base + 4 * CTRL, 1)
    top.turn(0x77777777, 0)
    top.write(0x000C, 1)
    turns = [top.turn(0x13579BDF, n & 1) for n in range(40)]
    assert [t.sync for t in turns] == [n == 0 for n in range(40)]
    assert top.lanes[3].slots[1].running
    rows = {top.collector._row(37, buffer, index) for buffer in (0, 1) for index in range(top.taps - 1)}
    assert top.collector.sums
    assert set(top.collector.sums) <= rows

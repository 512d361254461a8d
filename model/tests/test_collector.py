"""Tests of the collector model against direct computations."""

import cmath
import math
import random

import pytest

from model import collector
from model.collector import (AIDING_PHASE, AIDING_RATE, BAND_E1, BAND_E5A, BAND_E5B,
                             CHANNEL_BASE, CTRL, E1, E5A, E5B, SEC_E1_PILOT, SEC_E5A_DATA,
                             SEC_E5A_PILOT, SEC_E5B_DATA, SEC_E5B_PILOT, STATE,
                             Collector, RegisterError, parse_result)

FULL_SCALE = (1 << 25) - 1


def channel_address(c, offset):
    return CHANNEL_BASE + 0x20 * c + offset


def band_word(symbol_epochs, turn, shift, pairs):
    return (symbol_epochs - 1) | turn << 8 | shift << 16 | (pairs - 1) << 24


def epoch(model, c, taps, data=(0, 0)):
    """Send one epoch of channel c: pilot taps, then the data prompt."""
    lane, slot = divmod(c, 12)
    for t, (i, q) in enumerate(taps):
        model.dump(lane, slot, t, 0, i, q)
    model.dump(lane, slot, len(taps), 0, data[0], data[1])


def clean_pilot(taps, amplitude, angle, chip):
    """Pilot taps of a matched signal: triangle around the prompt."""
    centre = (taps - 2) // 2
    words = []
    for t in range(taps - 1):
        level = amplitude * (1 - abs(t - centre) / 4)
        value = cmath.rect(level, angle) * (-1 if chip else 1)
        words.append((round(value.real), round(value.imag)))
    return words


def test_sine_table():
    print("checking the quarter-wave table")
    assert collector.QUARTER_SINE[0] == 0
    assert collector.QUARTER_SINE[64] == 128
    assert collector.QUARTER_SINE[32] == 91
    for angle in range(256):
        expected = 128 * math.sin(2 * math.pi * angle / 256)
        assert abs(collector.sine(angle) - expected) <= 0.5


def test_rotate_identity_and_quarter():
    print("checking rotation at 0 and 90 degrees")
    rng = random.Random(1)
    for _ in range(200):
        i = rng.randint(-(1 << 25), FULL_SCALE)
        q = rng.randint(-(1 << 25), FULL_SCALE)
        assert collector.rotate(i, q, 0) == (i, q)
        assert collector.rotate(i, q, 64 << 16) == (q, -i)
        assert collector.rotate(i, q, 128 << 16) == (-i, -q)


def test_rotate_rounding():
    print("checking rotation rounding against the formula")
    rng = random.Random(2)
    for _ in range(500):
        i = rng.randint(-(1 << 25), FULL_SCALE)
        q = rng.randint(-(1 << 25), FULL_SCALE)
        phase = rng.randrange(1 << 24)
        c = collector.sine(((phase >> 16) + 64) & 255)
        s = collector.sine(phase >> 16)
        ri, rq = collector.rotate(i, q, phase)
        assert ri == math.floor((i * c + q * s) / 128 + 0.5)
        assert rq == math.floor((q * c - i * s) / 128 + 0.5)
        assert -(1 << 26) <= ri < (1 << 26)


def test_increment_band_ratio():
    print("checking the band ratio of the aiding step")
    assert collector.increment(1000, E1) == 1000
    assert collector.increment(1 << 16, E5A) == 48940
    assert collector.increment(1 << 16, E5B) == 50216
    assert collector.increment(-(1 << 16), E5A) == -48940
    assert collector.increment(0x800000, E1) == -(1 << 23)
    assert collector.increment(3, E5A) == (3 * 48940) >> 16


def test_register_reset_and_errors():
    print("checking register reset values and unmapped addresses")
    model = Collector()
    assert model.read(BAND_E1) == band_word(1, 2, 0, 1)
    assert model.read(BAND_E5A) == band_word(20, 1, 0, 1)
    assert model.read(BAND_E5B) == band_word(4, 1, 0, 1)
    assert model.read(channel_address(5, STATE)) == collector.STATE_RESET
    model.write(channel_address(95, AIDING_RATE), 0xFFFFFFFF)
    assert model.read(channel_address(95, AIDING_RATE)) == 0xFFFFFF
    model.write(SEC_E5A_PILOT + 12, 0xFFFFFFFF)
    assert model.read(SEC_E5A_PILOT + 12) == 0xF
    for address in (0x00CC, 0x00D4, 0x00FC, 0x008C, channel_address(3, 0x10),
                    channel_address(3, 0x1C)):
        with pytest.raises(RegisterError):
            model.read(address)
        with pytest.raises(RegisterError):
            model.write(address, 0)


def test_first_epoch_after_reset_starts_interval():
    print("checking that the first epoch after reset opens buffer A")
    model = Collector()
    model.write(channel_address(0, CTRL), 0x10)
    epoch(model, 0, [(10, 1)] * 5, (3, 0))
    ch = model.channels[0]
    assert (ch.pilot, ch.symbol, ch.pair, ch.pairs, ch.interval) == (0, 0, 0, 0, 0)
    assert model.sum(0, 0, 0) == (10, 1)


def test_pilot_wipe_and_interval_readout():
    print("checking pilot wipe, buffer switch and readout words")
    model = Collector()
    code = 0b1011001110001111010101101
    model.write(SEC_E1_PILOT, code)
    model.write(BAND_E1, band_word(1, 2, 0, 3))
    c = 13
    model.write(channel_address(c, CTRL), E1 | 0x10)
    for n in range(12):
        chip = (code >> (n % 25)) & 1
        taps = [((-1 if chip else 1) * (100 + t), (-1 if chip else 1) * (7 * t - 3))
                for t in range(5)]
        epoch(model, c, taps)
    assert len(model.results) == 10
    for k, word in enumerate(model.results):
        channel, index, interval, i, q = parse_result(word)
        assert channel == c
        assert index == k % 5
        assert interval == k // 5
        assert (i, q) == (6 * (100 + index), 6 * (7 * index - 3))
        assert word >> 124 == 1


def test_r2_joined_prompt_e1_and_e5():
    print("checking the joined prompt of clean E1, E5a and E5b signals (R2)")
    for band, offset, turn in ((E1, math.pi, 2), (E5A, -math.pi / 2, 1),
                               (E5B, -math.pi / 2, 1)):
        model = Collector()
        symbol_epochs = {E1: 1, E5A: 20, E5B: 4}[band]
        model.write(BAND_E1 + 4 * band, band_word(symbol_epochs, turn, 8, 2))
        pilot_code = 0x5A5A5A5A
        data_code = 0x9C3A5 if band == E5A else 0xB
        model.write(SEC_E1_PILOT, pilot_code & 0x1FFFFFF)
        for w in range(4):
            model.write(SEC_E5A_PILOT + 4 * w, pilot_code)
            model.write(SEC_E5B_PILOT + 4 * w, pilot_code)
        model.write(SEC_E5A_DATA, data_code & 0xFFFFF)
        model.write(SEC_E5B_DATA, data_code & 0xF)
        c = 40
        model.write(channel_address(c, CTRL), band)
        amplitude = 200_000
        angle = 0.7
        length = collector.PILOT_LENGTH[band]
        rng = random.Random(band)
        bits = []
        for n in range(4 * symbol_epochs):
            pilot_chip = (pilot_code >> (n % length % 32)) & 1
            sym = n % symbol_epochs
            if sym == 0:
                bits.append(rng.choice((1, -1)))
            data_chip = (data_code >> sym) & 1 if band != E1 else 0
            data = cmath.rect(amplitude, angle + offset) * bits[-1] * (-1 if data_chip else 1)
            epoch(model, c, clean_pilot(6, amplitude, angle, pilot_chip),
                  (round(data.real), round(data.imag)))
            while model.symbols:
                channel, soft0, soft1 = model.symbols.pop(0)
                assert channel == c
                model.decision(c, int(collector.signed(soft0, 16) < 0),
                               int(collector.signed(soft1, 16) < 0))
        prompts = [parse_result(w) for w in model.results if parse_result(w)[1] == 2]
        assert len(prompts) == 1
        _, _, _, i, q = prompts[0]
        epochs = 4 * symbol_epochs
        joined = complex(i, q) / epochs
        print(f"  band {band}: joined {abs(joined) / amplitude:.4f} |P| "
              f"at {math.degrees(cmath.phase(joined)):.2f} deg")
        assert abs(abs(joined) - 2 * amplitude) < 0.002 * amplitude
        assert abs(cmath.phase(joined) - angle) < 0.002


def test_r2_fails_without_quarter_turn():
    print("checking that a wrong quarter-turn cancels the E1 join")
    model = Collector()
    model.write(BAND_E1, band_word(1, 0, 0, 1))
    model.write(channel_address(0, CTRL), E1)
    pilot = clean_pilot(6, 1000, 0.0, 0)
    epoch(model, 0, pilot, (-1000, 0))
    epoch(model, 0, pilot, (-1000, 0))
    model.decision(0, 0, 0)
    _, _, _, i, _ = parse_result(model.results[2])
    assert abs(i) < 10


def full_scale_e5a(shift):
    model = Collector()
    model.write(BAND_E5A, band_word(20, 1, shift, 1))
    c = 77
    model.write(channel_address(c, CTRL), E5A)
    for n in range(40):
        data = (FULL_SCALE if n < 20 else -FULL_SCALE - 1, 0)
        epoch(model, c, [(0, 0)] * 5, (0, data[0]))
    return model, c


@pytest.mark.parametrize("shift", [0, 15])
def test_r3_full_scale_e5a_symbol(shift):
    print(f"checking a full-scale E5a symbol pair at shift {shift} (R3)")
    model, c = full_scale_e5a(shift)
    assert len(model.symbols) == 1
    channel, soft0, soft1 = model.symbols[0]
    soft0 = collector.signed(soft0, 16)
    soft1 = collector.signed(soft1, 16)
    if shift == 0:
        assert (soft0, soft1) == (-32768, 32767)
    else:
        # data at +90 degrees, turned by +90: I' = -Q
        assert soft0 == -20 * (FULL_SCALE >> 15)
        assert soft1 == 20 * ((1 << 25) >> 15)
    model.decision(c, 1, 0)
    _, index, _, i, q = parse_result(model.results[2])
    assert index == 2
    expected = (-soft0 + soft1) << shift
    assert (i, q) == (expected, 0)
    exact = 40 * (1 << 25)
    if shift == 15:
        assert abs(i - exact) <= 40 * (1 << 15)
    print(f"  joined I = {i}, exact {exact}")


def test_hard_decision_and_ignored_decision():
    print("checking hard-decision joins and decisions that are not awaited")
    model = Collector()
    model.write(BAND_E5B, band_word(4, 1, 3, 1))
    model.write(channel_address(9, CTRL), E5B | 0x10)
    for n in range(8):
        epoch(model, 9, [(0, 0)] * 5, (0, 800 if n < 4 else -800))
    assert len(model.symbols) == 1
    _, _, _, i, _ = parse_result(model.results[2])
    assert i == ((4 * 100) + (4 * 100)) << 3
    model.decision(9, 1, 1)
    assert len(model.results) == 5


def test_decision_signs_join():
    print("checking that decoder signs multiply the holds")
    model = Collector()
    model.write(BAND_E1, band_word(1, 0, 2, 1))
    model.write(channel_address(2, CTRL), E1)
    epoch(model, 2, [(0, 0)] * 5, (400, 40))
    epoch(model, 2, [(0, 0)] * 5, (-800, 80))
    assert model.symbols == [(2, 100, (-200) & 0xFFFF)]
    assert model.results == []
    model.decision(2, 0, 1)
    _, _, _, i, q = parse_result(model.results[2])
    assert (i, q) == ((100 + 200) << 2, (10 - 20) << 2)


def test_aiding_rotation_advances_per_epoch():
    print("checking that the aiding phase steps once per epoch")
    model = Collector()
    c = 50
    model.write(channel_address(c, CTRL), E5A | 0x10)
    model.write(channel_address(c, AIDING_RATE), 1 << 20)
    model.write(channel_address(c, AIDING_PHASE), 0)
    step = collector.increment(1 << 20, E5A)
    for n in range(5):
        assert model.read(channel_address(c, AIDING_PHASE)) == (n * step) & 0xFFFFFF
        epoch(model, c, [(1000, 0)] * 5)
    assert model.sum(c, 0, 0) == (
        sum(collector.rotate(1000, 0, n * step)[0] for n in range(5)),
        sum(collector.rotate(1000, 0, n * step)[1] for n in range(5)))


def test_acquisition_prompt_and_phase():
    print("checking acquisition prompts and the phase load")
    model = Collector()
    code = 0x1234567
    model.write(SEC_E1_PILOT, code & 0x1FFFFFF)
    c = 20
    model.write(channel_address(c, CTRL), E1 | 0x110)
    epoch(model, c, [(t, 0) for t in range(1, 6)])
    epoch(model, c, [(t, 0) for t in range(1, 6)])
    assert model.acquisitions == [(c, 3), (c, 3)]
    model.acq_done(c, 8)
    assert model.read(channel_address(c, CTRL)) == 0x310
    assert model.read(channel_address(c, STATE)) & 0x7F == 7
    epoch(model, c, [(100, 0)] * 5)
    assert model.read(channel_address(c, CTRL)) == 0x010
    assert model.read(channel_address(c, STATE)) & 0x7F == 8
    assert len(model.acquisitions) == 2
    chip = (code >> 8) & 1
    assert model.sum(c, 1, 0)[0] == (-100 if chip else 100)


def test_symbol_aligns_at_pilot_wrap():
    print("checking that a symbol restarts at pilot chip 0")
    model = Collector()
    c = 60
    model.write(channel_address(c, CTRL), E5A | 0x10)
    model.write(channel_address(c, STATE), 97 | 5 << 8 | 0 << 16 | 0 << 24)
    epoch(model, c, [(0, 0)] * 5)
    assert model.read(channel_address(c, STATE)) & 0x1F7F == 98 | 6 << 8
    epoch(model, c, [(0, 0)] * 5)
    epoch(model, c, [(0, 0)] * 5)
    state = model.read(channel_address(c, STATE))
    assert state & 0x7F == 0
    assert (state >> 8) & 0x1F == 0
    assert (state >> 16) & 1 == 1


@pytest.mark.parametrize("taps", [4, 5, 6, 7, 8])
def test_rows_fit_the_macros(taps):
    print(f"checking sum rows for TAPS = {taps}")
    model = Collector(taps)
    rows = set()
    for c in range(96):
        for buffer in (0, 1):
            for index in range(taps - 1):
                bank, row = model._row(c, buffer, index)
                assert 0 <= bank < model.banks
                assert row < 240
                rows.add((bank, row))
    assert len(rows) == 96 * 2 * (taps - 1)
    if taps == 6:
        assert model._row(12 * 3 + 4, 1, 2) == (1, 120 + 5 * 16 + 2)


def test_acquisition_phase_zero_wraps():
    print("checking that a found phase of 0 wraps to the code's last chip")
    model = Collector()
    model.write(channel_address(4, CTRL), E5B | 0x100)
    epoch(model, 4, [(0, 0)] * 5)
    model.acq_done(4, 0)
    assert model.read(channel_address(4, STATE)) & 0x7F == 99
    epoch(model, 4, [(0, 0)] * 5)
    assert model.read(channel_address(4, STATE)) & 0x7F == 0
    model.acq_done(4, 5)
    assert model.read(channel_address(4, STATE)) & 0x7F == 0


def test_buffer_reuse_starts_fresh():
    print("checking that a reused buffer starts from its interval's first epoch")
    model = Collector()
    model.write(BAND_E1, band_word(1, 2, 0, 1))
    model.write(channel_address(30, CTRL), E1 | 0x10)
    for n in range(6):
        epoch(model, 30, [(n + 1, -(n + 1))] * 5)
    sums = [parse_result(w) for w in model.results if parse_result(w)[1] == 0]
    assert [(s[2], s[3], s[4]) for s in sums] == [(0, 3, -3), (1, 7, -7), (2, 11, -11)]


def readouts_of_one_channel(intervals, taps=4):
    """Sum words of channel 30 over a number of one-pair intervals."""
    model = Collector(taps)
    model.write(BAND_E1, band_word(1, 2, 0, 1))
    model.write(channel_address(30, CTRL), E1 | 0x10)
    for n in range(2 * intervals):
        epoch(model, 30, [(n + 1 + t, -(n + 1)) for t in range(taps - 1)])
    return model.results


def test_readout_label_is_the_closed_interval():
    print("checking that a STATE write after a close leaves the readout's interval count")
    model = Collector()
    model.write(BAND_E1, band_word(1, 2, 0, 1))
    model.write(channel_address(30, CTRL), E1 | 0x10)
    for n in range(4):
        epoch(model, 30, [(n + 1, 0)] * 5)
    state = model.read(channel_address(30, STATE))
    model.write(channel_address(30, STATE), (state & ~0xF00000) | 9 << 20)
    assert [parse_result(w)[2] for w in model.results] == [0] * 5 + [1] * 5
    epoch(model, 30, [(1, 0)] * 5)
    epoch(model, 30, [(1, 0)] * 5)
    assert [parse_result(w)[2] for w in model.results[10:]] == [10] * 5


def test_cut_readouts():
    print("checking the readout rule: cut-off readouts counted, doubled or foreign words found")
    expected = readouts_of_one_channel(5)
    sums = 3
    assert len(expected) == 5 * sums
    readout = [expected[r * sums:(r + 1) * sums] for r in range(5)]

    # Every readout whole
    assert collector.cut_readouts(expected, expected, sums) == (0, [])

    # Readout 1 never begun, readout 2 cut after one word, readout 4 cut after two
    got = readout[0] + readout[2][:1] + readout[3] + readout[4][:2]
    assert collector.cut_readouts(expected, got, sums) == (3, [])

    # Nothing sent
    assert collector.cut_readouts(expected, [], sums) == (5, [])

    # A readout sent twice: the second copy begins no later readout
    missing, problems = collector.cut_readouts(expected, readout[0] + readout[3] + readout[3], sums)
    assert len(problems) == sums
    assert missing == 3

    # Readout 1 labelled as 1 but carrying rows of interval 3
    foreign = [w & ~(0xF << 110) | 1 << 110 for w in readout[3]]
    missing, problems = collector.cut_readouts(expected, readout[0] + foreign + readout[2], sums)
    assert len(problems) == sums
    assert missing == 3

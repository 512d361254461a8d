"""Tests of the secondary-code sync model."""

import random

import pytest

from model.sync import (CONTEXT_BASE, LENGTHS, SYNC_CONTROL, SYNC_STATUS, RegisterError,
                        SecondarySync, decode_word)


def random_codes(rng):
    return {name: rng.getrandbits(length) for name, length in LENGTHS.items()}


def chip(code, index, length):
    return 1 - 2 * ((code >> (index % length)) & 1)


def acquire(sync, channel, code, length, phase, epochs, amplitude, noise, rng):
    """Prompts of a pilot whose first epoch carries chip `phase`."""
    done = None
    word = None
    for n in range(epochs):
        value = amplitude * chip(code, phase + n, length) + int(rng.gauss(0, noise))
        result, new_word = sync.prompt(channel, value & 0xFFFFFFFF)
        if result:
            assert done is None
            done, word = result, new_word
    return done, word


@pytest.mark.parametrize("name, code_select", [("e1_pilot", 0), ("e5a_pilot", 1), ("e5b_pilot", 2)])
def test_planted_phase_is_found(name, code_select):
    rng = random.Random(code_select)
    codes = random_codes(rng)
    length = LENGTHS[name]
    sync = SecondarySync(codes)
    epochs = 2 * length
    sync.write(SYNC_CONTROL, 10 | (epochs & 0xFF) << 8)
    for trial in range(5):
        phase = rng.randrange(length)
        context = rng.randrange(16)
        channel = rng.randrange(96)
        sync.write(CONTEXT_BASE + 4 * context, channel | code_select << 8 | 1 << 16)
        done, word = acquire(sync, channel, codes[name], length, phase, epochs,
                             40000, 60000, rng)
        fields = decode_word(word)
        print(f"{name}: planted {phase}, found {fields['hypothesis']}, metric {fields['metric']}")
        assert done.channel == channel
        assert fields["hypothesis"] == phase
        assert done.phase == (phase + epochs) % length == fields["phase"]
        assert fields["kind"] == 3 and fields["context"] == context
        assert sync.read(CONTEXT_BASE + 4 * context) >> 16 == 0


def test_inverted_carrier_is_found_by_magnitude():
    rng = random.Random(11)
    codes = random_codes(rng)
    sync = SecondarySync(codes)
    sync.write(SYNC_CONTROL, 6 | 25 << 8)
    sync.write(CONTEXT_BASE, 12 | 1 << 16)
    done, word = acquire(sync, 12, codes["e1_pilot"], 25, 7, 25, -30000, 0, rng)
    fields = decode_word(word)
    assert fields["hypothesis"] == 7 and fields["metric"] < 0
    assert done.phase == 7


def test_metrics_saturate():
    codes = {"e1_pilot": 0, "e5a_pilot": 0, "e5b_pilot": 0}
    sync = SecondarySync(codes)
    sync.write(SYNC_CONTROL, 0 | 0 << 8)
    sync.write(CONTEXT_BASE + 8, 5 | 1 << 16)
    for _ in range(10):
        sync.prompt(5, 0x7FFFFFFF)
    assert sync.contexts[2].metrics[0] == 32767
    sync.prompt(5, 0x80000000)
    assert sync.contexts[2].metrics[0] == 0


def test_unmapped_channel_and_registers():
    sync = SecondarySync({"e1_pilot": 1, "e5a_pilot": 2, "e5b_pilot": 3})
    assert sync.prompt(3, 100) == (None, None)
    sync.write(CONTEXT_BASE + 60, 0x1_0245)
    assert sync.read(CONTEXT_BASE + 60) == 0x1_0245
    assert sync.read(SYNC_STATUS) == 1 << 15
    assert sync.read(SYNC_CONTROL) == 32 << 8
    for bad in (CONTEXT_BASE + 64, CONTEXT_BASE + 2, 0x018C):
        with pytest.raises(RegisterError):
            sync.read(bad)

"""Tests of the Viterbi decoder model."""

import math
import random

import pytest

from model import viterbi
from model.viterbi import (CHANNEL_BASE, CHANNEL_STRIDE, VIT_CONTROL, VIT_STATUS,
                           Decoder, RegisterError, convolve, decode_word)

AMPLITUDE = 1000
SHIFT = 8


def make_decoder(invert=1, threshold=10):
    decoder = Decoder()
    decoder.write(VIT_CONTROL, SHIFT | invert << 4 | threshold << 8)
    return decoder


def transmit(bits, snr_db, rng, invert=1):
    """Soft symbols of a bit sequence at the given Es/N0."""
    symbols = [s for pair in convolve(bits, invert) for s in pair]
    sigma = AMPLITUDE / math.sqrt(2 * 10 ** (snr_db / 10)) if snr_db is not None else 0
    soft = []
    for symbol in symbols:
        value = AMPLITUDE * (1 - 2 * symbol) + (rng.gauss(0, sigma) if sigma else 0)
        soft.append(max(-32768, min(32767, int(value))))
    return soft


def run(decoder, channel, soft):
    decisions = []
    words = []
    for k in range(len(soft) // 2):
        decision, new_words = decoder.pair(channel, soft[2 * k], soft[2 * k + 1])
        decisions.append(decision)
        words.extend(new_words)
    return decisions, words


def decoded_bits(words):
    """Decoded bits by pair index, from the words after the first seven."""
    bits = []
    for word in words[7:]:
        bits.extend(decode_word(word)["bits"])
    return bits


def test_impulse_response_gives_the_generators():
    # Taps of 171 and 133 (octal) from the current input to the oldest
    first = [1, 1, 1, 1, 0, 0, 1]
    second = [1, 0, 1, 1, 0, 1, 1]
    response = convolve([1, 0, 0, 0, 0, 0, 0, 0])
    print(f"impulse response {response}")
    assert response == list(zip(first + [0], second + [0]))
    inverted = convolve([0, 0], invert=1)
    assert inverted == [(0, 1), (0, 1)]


def test_ties_keep_the_even_path_and_the_lowest_state():
    decoder = make_decoder(invert=1)
    decision, _ = decoder.pair(4, 0, 0)
    channel = decoder.channels[4]
    assert channel.survivors[0] == [0] * 64
    assert channel.metrics == [0] * 64
    assert decision == (4, 0, 1)
    decision, _ = decoder.pair(4, -1000, 0)
    assert decision == (4, 1, 0)

    # A sequence whose second step has equal best metrics in states of both inputs
    decoder = make_decoder(invert=1)
    decisions = [decoder.pair(0, s0, s1)[0] for s0, s1 in [(-300, -1000), (0, 1000), (0, 0)]]
    assert decisions == [(0, 1, 1), (0, 1, 0), (0, 0, 1)]


def test_clean_signal_decodes_exactly():
    rng = random.Random(1)
    bits = [rng.getrandbits(1) for _ in range(400)]
    decoder = make_decoder()
    decisions, words = run(decoder, 17, transmit(bits, None, rng))
    symbols = convolve(bits, 1)
    print(f"clean: {len(words)} words, {len(decisions)} decisions")
    assert all(decode_word(w)["channel"] == 17 and decode_word(w)["kind"] == 2 for w in words)
    assert decoded_bits(words) == bits[:len(decoded_bits(words))]
    assert [(d.sign0, d.sign1) for d in decisions] == symbols


@pytest.mark.parametrize("snr_db, limit", [(4.0, 0.002), (2.0, 0.02)])
def test_noisy_signal_bit_error_rate(snr_db, limit):
    rng = random.Random(2)
    bits = [rng.getrandbits(1) for _ in range(4000)]
    decoder = make_decoder()
    soft = transmit(bits, snr_db, rng)
    _, words = run(decoder, 3, soft)
    decoded = decoded_bits(words)
    errors = sum(a != b for a, b in zip(decoded, bits))
    raw = sum((s < 0) != bool(c) for s, c in zip(soft, [x for p in convolve(bits, 1) for x in p]))
    print(f"Es/N0 {snr_db} dB: {errors} decoded errors in {len(decoded)}, {raw} raw symbol errors")
    assert len(decoded) > 3900
    assert raw > 50
    assert errors / len(decoded) < limit


def test_wrong_inversion_fails_to_decode():
    rng = random.Random(3)
    bits = [rng.getrandbits(1) for _ in range(400)]
    decoder = make_decoder(invert=0, threshold=127)
    _, words = run(decoder, 0, transmit(bits, None, rng, invert=1))
    decoded = decoded_bits(words)
    errors = sum(a != b for a, b in zip(decoded, bits))
    print(f"wrong inversion: {errors} errors in {len(decoded)}")
    assert errors > len(decoded) // 5


@pytest.mark.parametrize("seed", [4, 5, 6])
def test_pair_phase_is_resolved(seed):
    rng = random.Random(seed)
    bits = [rng.getrandbits(1) for _ in range(800)]
    soft = transmit(bits, 6.0, rng)[1:] + [0]
    decoder = make_decoder()
    _, words = run(decoder, 40, soft)
    channel = decoder.channels[40]
    assert channel.align == 1
    tail = [b for w in words[-60:] for b in decode_word(w)["bits"]]
    offsets = [k for k in range(-4, 5)
               if all(tail[i] == bits[len(bits) - 4 * 60 - 31 + i + k] for i in range(len(tail)))]
    print(f"seed {seed}: aligned after the toggle, bit offset {offsets}")
    assert offsets


def test_aligned_stream_keeps_its_phase():
    rng = random.Random(7)
    bits = [rng.getrandbits(1) for _ in range(2000)]
    decoder = make_decoder()
    run(decoder, 1, transmit(bits, 2.0, rng))
    assert decoder.channels[1].align == 0


@pytest.mark.parametrize("seed", range(20, 30))
def test_late_pairs_move_the_phase_once(seed):
    rng = random.Random(seed)
    bits = [rng.getrandbits(1) for _ in range(120)]
    soft = [0] + transmit(bits, None, rng)[:-1]
    decoder = make_decoder(threshold=4)
    moves = []
    for k in range(len(soft) // 2):
        before = decoder.channels[6].align
        decoder.pair(6, soft[2 * k], soft[2 * k + 1])
        if decoder.channels[6].align != before:
            moves.append(k)
    print(f"seed {seed}: phase moves at steps {moves}")
    assert decoder.channels[6].align == 1
    assert len(moves) == 1


def path_costs(steps, origin):
    """Least code weight from state difference `origin` to every state difference."""
    costs = {origin: 0}
    for _ in range(steps):
        new = {}
        for state, weight in costs.items():
            for bit in (0, 1):
                c1, c2 = viterbi.encode(bit, state)
                target = viterbi.next_state(state, bit)
                new[target] = min(new.get(target, 1 << 20), weight + c1 + c2)
        costs = new
    return costs


def worst_lead(steps):
    """Largest lead of a wrong state over the sent path's state after `steps` clean steps."""
    worst = 0
    for origin in range(viterbi.STATES):
        costs = path_costs(steps, origin)
        worst = max(worst, costs[0] - min(costs.values()))
    return worst


def test_two_windows_let_the_paths_re_converge():
    # Whatever the metrics at a move, the sent path's state holds the best
    # metric after two windows of clean symbols of one magnitude
    print(f"worst lead in symbols: {worst_lead(16)} after 16 steps, {worst_lead(2 * 16)} after 32")
    assert worst_lead(16) > 0
    assert worst_lead(2 * 16) == 0


def test_shifted_phase_decision_uses_hard_second_sign():
    decoder = make_decoder()
    decoder.channels[9].align = 1
    decision, _ = decoder.pair(9, 500, -3)
    assert decision.sign1 == 1
    decision, _ = decoder.pair(9, 500, 0)
    assert decision.sign1 == 0


def test_channel_results_do_not_depend_on_the_order_across_channels():
    rng = random.Random(9)
    streams = {channel: transmit([rng.getrandbits(1) for _ in range(64)], 3.0, rng)
               for channel in (0, 31, 32, 95)}
    results = []
    for order_seed in (10, 11):
        order = [channel for channel in streams for _ in range(64)]
        random.Random(order_seed).shuffle(order)
        decoder = make_decoder()
        position = dict.fromkeys(streams, 0)
        outputs = {channel: [] for channel in streams}
        for channel in order:
            k = position[channel]
            position[channel] += 1
            outputs[channel].append(decoder.pair(channel, *streams[channel][2 * k:2 * k + 2]))
        results.append(outputs)
    print(f"two orders of {len(order)} pairs across {len(streams)} channels")
    assert results[0] == results[1]


def test_metric_spread_stays_within_half_range():
    rng = random.Random(8)
    decoder = make_decoder()
    worst = 0
    for _ in range(3000):
        decoder.pair(2, rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        metrics = decoder.channels[2].metrics
        base = metrics[0]
        for metric in metrics:
            if viterbi.before(metric, base):
                base = metric
        spread = max((m - base) & 0x7F for m in metrics)
        worst = max(worst, spread)
    print(f"largest metric spread {worst}")
    assert worst < 64


def test_registers_and_restart():
    decoder = Decoder()
    assert decoder.read(VIT_CONTROL) == 10 << 8
    decoder.write(VIT_CONTROL, 0x1_7F1F)
    assert decoder.read(VIT_CONTROL) == 0x7F1F
    address = CHANNEL_BASE + 95 * CHANNEL_STRIDE
    decoder.pair(95, 1000, -1000)
    assert decoder.read(address) & 0x1F == 1
    decoder.write(address, 1)
    assert decoder.read(address) == 0
    assert decoder.read(VIT_STATUS) == 0
    for bad in (CHANNEL_BASE + 4, CHANNEL_BASE + 96 * CHANNEL_STRIDE, 0x0108):
        with pytest.raises(RegisterError):
            decoder.read(bad)

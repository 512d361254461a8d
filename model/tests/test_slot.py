"""Tests of the lane model against direct computations."""

import random
from pathlib import Path

import pytest

from model import slot
from model.slot import (CARR_FREQ, CARR_PHASE, CODE_FREQ, CODE_LEN, CODE_PHASE, CTRL,
                        GOLD_R1, GOLD_R2_DATA, GOLD_R2_PILOT, SPACING, STATUS, Lane)

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases" / "lane_codes.txt"


def load_cases():
    gold = {}
    memory = {}
    for line in CASES.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        values = [int(v, 0) for v in fields[2:]]
        if fields[0] == "gold":
            gold[fields[1]] = values
        elif fields[0] == "memory":
            memory[fields[1]] = values
        else:
            raise ValueError(f"unparsed line in {CASES.name}: {line}")
    return gold, memory


GOLD, MEMORY = load_cases()


def direct_register(taps, start, count):
    """Output sequence of a 14-stage register, stage by stage."""
    stages = [(start >> k) & 1 for k in range(14)]
    tapped = [k for k in range(14) if (taps >> k) & 1]
    out = []
    for _ in range(count):
        out.append(stages[13])
        feedback = 0
        for k in tapped:
            feedback ^= stages[k]
        stages = [feedback] + stages[:13]
    return out


def direct_gold(setting):
    length, r1t, r1s, r2dt, r2ds, r2pt, r2ps = setting
    r1 = direct_register(r1t, r1s, length)
    data = direct_register(r2dt, r2ds, length)
    pilot = direct_register(r2pt, r2ps, length)
    return ([a ^ b for a, b in zip(r1, data)], [a ^ b for a, b in zip(r1, pilot)])


def memory_chips(setting):
    length, dt, ds, pt, ps = setting
    return direct_register(dt, ds, length), direct_register(pt, ps, length)


def memory_source(data, pilot):
    """memory_code(sat, segment) for one code, the same for every satellite."""
    def fetch(sat, segment):
        word = 0
        for j in range(16):
            k = 16 * segment + j
            if k < len(data):
                word |= data[k] << j
                word |= pilot[k] << (16 + j)
        return word
    return fetch


def program_gold(lane, index, setting, ctrl=0x01):
    length, r1t, r1s, r2dt, r2ds, r2pt, r2ps = setting
    lane.write(index, CODE_LEN, length)
    lane.write(index, GOLD_R1, r1s << 16 | r1t)
    lane.write(index, GOLD_R2_DATA, r2ds << 16 | r2dt)
    lane.write(index, GOLD_R2_PILOT, r2ps << 16 | r2pt)
    lane.write(index, CTRL, ctrl)


def wipe(sample, stream, index):
    byte = (sample >> (8 * stream)) & 0xFF
    si = ((byte & 15) ^ 8) - 8
    sq = ((byte >> 4) ^ 8) - 8
    return (si * slot.COS[index] + sq * slot.SIN[index],
            sq * slot.COS[index] - si * slot.SIN[index])


@pytest.mark.parametrize("name", ["e5a_like", "e5b_like"])
def test_gold_against_direct_registers(name):
    setting = GOLD[name]
    length = setting[0]
    data, pilot = direct_gold(setting)
    print(f"{name}: {length} chips, checking two periods")

    lane = Lane()
    program_gold(lane, 3, setting)
    lane.write(3, CODE_FREQ, (1 << 29) - 1)
    lane.turn(0, sync=True)
    s = lane.slots[3]
    seen = 0
    epochs = 0
    checked = 0
    while seen < 2 * length + 5:
        words = lane.turn(0, skip=8)
        epochs += len(words) // lane.taps
        index = (s.fetch - 2) % length
        assert s.data[0] == data[index], f"data chip {index}"
        assert s.pilot[1] == pilot[index], f"pilot chip {index}"
        assert s.data[1] == data[(index + 1) % length]
        assert s.pilot[2] == pilot[(index + 1) % length]
        if index:
            assert s.pilot[0] == pilot[index - 1]
        checked += 1
        seen = checked
    assert epochs == 2
    print(f"{name}: {checked} windows match, {epochs} epochs")


def test_full_scale_e1_epoch():
    length = MEMORY["e1_like"][0]
    data, pilot = memory_chips(MEMORY["e1_like"])
    lane = Lane(memory_code=memory_source(data, pilot))
    code_freq = 42949673
    lane.write(0, CODE_LEN, length)
    lane.write(0, CODE_FREQ, code_freq)
    lane.write(0, CARR_PHASE, 4 << 29)
    lane.write(0, SPACING, 0x20)
    lane.write(0, CTRL, 0x01 | 0x02 | 1 << 2 | 0x10 | 7 << 8)
    assert lane.requests == [slot.Request(0, 7, 0), slot.Request(0, 7, 1)]

    # Full-scale sample of the replica's sign on stream 1
    rng = random.Random(5)
    expected = 0
    words = []
    k = 0
    while not words:
        position = k * code_freq
        chip = pilot[(position >> 32) % length]
        sign = chip ^ ((position >> 31) & 1)
        nibble = 0x7 if sign else 0x8
        sample = rng.getrandbits(32) & ~0xFF00 | (nibble << 12 | nibble << 8)
        i, _ = wipe(sample, 1, 4)
        expected += -i if sign else i
        words = lane.turn(sample, sync=(k == 0))
        k += 1
    assert k == -(-length * (1 << 32) // code_freq)
    prompt = [w for w in words if w.tap == 2][0]
    print(f"E1 epoch after {k} samples: prompt I {prompt.i}, expected {expected}")
    assert prompt.i == expected
    assert expected > 1 << 23
    assert (0, 5, 0) == (words[-1].slot, words[-1].tap, words[-1].epoch)


def test_taps_against_direct_correlation():
    rng = random.Random(11)
    gold = GOLD["e5b_like"]
    swapped = gold[:5] + gold[3:5]
    length = 50
    mem_data, mem_pilot = memory_chips(MEMORY["e1_like"])
    lane = Lane(taps=8, memory_code=memory_source(mem_data[:length], mem_pilot[:length]))

    # Slots 0 and 3 start inside chip 0, so their late taps read the window's prev
    setups = []
    for index, (source, boc, setting) in enumerate([(0, 0, gold), (1, 1, gold),
                                                    (0, 1, gold), (0, 0, swapped)]):
        data, pilot = direct_gold([length] + setting[1:])
        carr_freq = rng.getrandbits(28)
        carr_phase = rng.getrandbits(32)
        code_freq = (1 << 32) // 10 + rng.getrandbits(20)
        code_phase = rng.getrandbits(24 if index in (0, 3) else 32)
        spacing = [0x40, 0x55, 0x10, 0x30][index]
        stream = rng.randrange(4)
        program_gold(lane, index, [length] + setting[1:], ctrl=0)
        lane.write(index, CODE_LEN, length)
        lane.write(index, CARR_FREQ, carr_freq)
        lane.write(index, CARR_PHASE, carr_phase)
        lane.write(index, CODE_FREQ, code_freq)
        lane.write(index, CODE_PHASE, code_phase)
        lane.write(index, SPACING, spacing)
        lane.write(index, CTRL, 1 | source << 1 | stream << 2 | boc << 4)
        chips = (mem_data, mem_pilot) if source else (data, pilot)
        setups.append((carr_freq, carr_phase, code_freq, code_phase, spacing, stream, boc, chips))
    assert {setup[7][1][0] for setup in setups} == {0, 1}

    centre = (8 - 2) // 2
    sums = [[[0, 0] for _ in range(8)] for _ in setups]
    words = []
    for k in range(1200):
        sample = rng.getrandbits(32)
        for index, (cf, cp, df, dp, spacing, stream, boc, chips) in enumerate(setups):
            carr = (cp + k * cf) & slot.MASK32
            i, q = wipe(sample, stream, carr >> 29)
            code = dp + k * df
            base = code >> 24
            for t in range(8):
                if t < 7:
                    position = base + (centre - t) * spacing
                    chip_list = chips[1]
                else:
                    position = base
                    chip_list = chips[0]
                # Before chip 0 of the first period the window holds chip 0
                chip_index = max(position >> 8, 0) % length
                sign = chip_list[chip_index] ^ (boc & (position >> 7) & 1)
                sums[index][t][0] += -i if sign else i
                sums[index][t][1] += -q if sign else q
        for word in lane.turn(sample, sync=(k == 0)):
            expected = sums[word.slot][word.tap]
            assert (word.i, word.q) == tuple(expected), word
            words.append(word)
            if word.tap == 7:
                sums[word.slot] = [[0, 0] for _ in range(8)]
    print(f"{len(words)} dump words match the direct correlation")
    assert len(words) >= 4 * 8 * 2
    assert all(lane.slots[s].underrun is False for s in range(4))


def test_rate_and_skip_steps():
    lane = Lane()
    program_gold(lane, 5, GOLD["e5a_like"])
    lane.write(5, CARR_FREQ, 0x9000_0001)
    lane.write(5, CODE_FREQ, 0x0300_0000)
    lane.turn(0, sync=True)
    s = lane.slots[5]
    carr = 0x9000_0001
    code = 0x0300_0000
    assert (s.carr_phase, s.code_phase) == (carr, code)
    for rate, skip, steps in [(1, 0, 2), (0, 0, 1), (0, 3, 3), (1, 8, 8), (0, 1, 1)]:
        before = list(s.acc_i), list(s.acc_q)
        lane.turn(0x77777777, rate=rate, skip=skip)
        carr = (carr + steps * 0x9000_0001) & slot.MASK32
        code = code + steps * 0x0300_0000
        print(f"rate {rate} skip {skip}: carrier {s.carr_phase:08x}")
        assert s.carr_phase == carr
        assert s.code_phase == code & slot.MASK32
        if skip:
            assert (list(s.acc_i), list(s.acc_q)) == before
        else:
            assert (list(s.acc_i), list(s.acc_q)) != before


def test_epoch_on_skip_turn():
    lane = Lane()
    program_gold(lane, 1, [3] + GOLD["e5a_like"][1:])
    lane.write(1, CODE_FREQ, (1 << 29) - 1)
    lane.turn(0x11111111, sync=True)
    words = []
    turns = 0
    while not words:
        words = lane.turn(0, skip=8)
        turns += 1
    print(f"epoch on skip turn {turns}")
    assert turns == 3
    assert [w.tap for w in words] == list(range(6))
    assert any(w.i for w in words)


def test_start_rules():
    lane = Lane()
    for index in (2, 4):
        program_gold(lane, index, GOLD["e5b_like"], ctrl=0)
        lane.write(index, CARR_PHASE, 0x2000_0000)
        lane.write(index, CODE_PHASE, 0x1234_5678)
    lane.write(2, CTRL, 0x01)
    assert lane.read(2, STATUS) & 3 == 1
    assert lane.read(4, STATUS) & 3 == 0

    # Only the armed slot starts and accumulates its first sample
    sample = 0x00000035
    lane.turn(sample)
    assert lane.read(2, STATUS) & 3 == 1
    lane.turn(sample, sync=True)
    assert lane.read(2, STATUS) & 3 == 2
    assert lane.read(4, STATUS) & 3 == 0
    i, q = wipe(sample, 0, 1)
    s = lane.slots[2]
    assert slot.signed(s.acc_i[2], 26) in (i, -i)
    assert lane.slots[4].acc_i == [0] * 6

    # A running slot ignores phase and length writes, and a restart keeps its values
    lane.write(2, CARR_PHASE, 0x8000_0000)
    lane.write(2, CODE_LEN, 20)
    lane.turn(sample)
    assert lane.read(2, CARR_PHASE) == 0x2000_0000
    assert lane.read(2, CODE_LEN) == 10230
    lane.write(2, CTRL, 0x01)
    lane.turn(sample, sync=True)
    assert s.carr_phase == 0x2000_0000
    assert s.code_len == 10230
    assert s.epoch == 0

    # A stopped slot takes the same writes at once
    lane.write(4, CARR_PHASE, 0x8000_0000)
    lane.write(4, CODE_LEN, 20)
    assert lane.read(4, CARR_PHASE) == 0x8000_0000
    assert lane.slots[4].code_len == 20


def test_write_rules():
    lane = Lane()
    program_gold(lane, 8, [5] + GOLD["e5a_like"][1:], ctrl=0)
    lane.write(8, CODE_FREQ, 1 << 28)
    lane.write(8, CARR_FREQ, 0x0100_0000)
    lane.write(8, CARR_PHASE, 0x1000_0000)
    lane.write(8, SPACING, 0x40)
    lane.write(8, CTRL, 0x01 | 1 << 2)
    lane.turn(0, sync=True)
    s = lane.slots[8]

    # Settings and phases of a running slot keep their live values
    lane.write(8, CARR_PHASE, 0x7000_0000)
    lane.write(8, SPACING, 0x10)
    lane.write(8, CODE_LEN, 9)
    lane.write(8, GOLD_R1, 0)
    lane.write(8, CTRL, 0x01 | 0x02 | 3 << 2 | 0x10 | 9 << 8)
    assert lane.requests == []
    assert lane.read(8, CARR_PHASE) == 0x1100_0000
    assert lane.read(8, SPACING) == 0x40
    assert lane.read(8, CODE_LEN) == 5
    assert lane.read(8, GOLD_R1) == GOLD["e5a_like"][2] << 16 | GOLD["e5a_like"][1]
    assert lane.read(8, CTRL) == 0x01 | 1 << 2

    # Frequency writes go to the shadows and read back at once
    lane.write(8, CARR_FREQ, 0x0200_0000)
    assert lane.read(8, CARR_FREQ) == 0x0200_0000
    assert s.carr_freq == 0x0100_0000

    # CTRL bit 0 follows the last arm bit written
    lane.write(8, CTRL, 0x00)
    assert lane.read(8, CTRL) == 1 << 2
    assert lane.read(8, STATUS) & 7 == 6
    turns = 0
    while lane.read(8, STATUS) & 2:
        lane.turn(0)
        turns += 1
    print(f"stopped after {turns} turns, carrier {s.carr_phase:08x}")
    assert s.carr_freq == 0x0200_0000

    # Once stopped, every write goes straight into the live registers
    lane.write(8, CARR_PHASE, 0x7000_0000)
    lane.write(8, CTRL, 0x10 | 3 << 8)
    assert lane.read(8, CARR_PHASE) == 0x7000_0000
    assert lane.read(8, CTRL) == 0x10 | 3 << 8
    assert (s.boc, s.sat, s.stream) == (1, 3, 0)


def test_arm_while_running_keeps_satellite():
    length = 40
    data, pilot = memory_chips([length] + MEMORY["e1_like"][1:])
    lane = Lane(memory_code=memory_source(data, pilot))
    lane.write(1, CODE_LEN, length)
    lane.write(1, CTRL, 0x03 | 6 << 8)
    lane.turn(0, sync=True)
    lane.write(1, CTRL, 0x01 | 2 << 8)
    print(f"requests: {lane.requests}")
    assert lane.requests[-2:] == [slot.Request(1, 6, 0), slot.Request(1, 6, 1)]
    assert lane.read(1, CTRL) == 0x03 | 6 << 8


def test_epoch_rules():
    lane = Lane()
    program_gold(lane, 0, [10] + GOLD["e5a_like"][1:])
    lane.write(0, CODE_FREQ, 1 << 28)
    lane.write(0, CARR_FREQ, 100)
    lane.turn(0, sync=True)
    s = lane.slots[0]

    # Frequency writes wait for the epoch
    lane.write(0, CARR_FREQ, 5000)
    lane.write(0, CODE_FREQ, 1 << 27)
    words = []
    turns = 0
    while not words:
        assert s.carr_freq == 100
        words = lane.turn(0x5A5A5A5A)
        turns += 1
    assert turns == 159
    assert (s.carr_freq, s.code_freq) == (5000, 1 << 27)
    assert words[0].epoch == 0
    assert lane.read(0, STATUS) >> 8 & 0xFF == 1

    # A stop takes effect after the next epoch's dump
    lane.write(0, CTRL, 0x00)
    assert lane.read(0, STATUS) & 7 == 6
    words = []
    while not words:
        words = lane.turn(0x5A5A5A5A)
    assert words[0].epoch == 1
    assert lane.read(0, STATUS) & 7 == 0
    phase = s.carr_phase
    for _ in range(400):
        assert lane.turn(0x5A5A5A5A) == []
    assert s.carr_phase == phase


def test_lost_dump_while_held():
    lane = Lane()
    program_gold(lane, 7, [5] + GOLD["e5a_like"][1:])
    lane.write(7, CODE_FREQ, 1 << 28)
    lane.turn(0, sync=True)
    lane.hold(True)
    for _ in range(170):
        assert lane.turn(0x0F0F0F0F) == []
    status = lane.read(7, STATUS)
    print(f"held: status {status:06x}")
    assert status >> 16 & 0xFF == 1
    assert status >> 3 & 1 == 1
    lane.hold(False)
    words = lane.turn(0x0F0F0F0F)
    assert [w.epoch for w in words] == [0] * 6
    assert lane.read(7, STATUS) >> 3 & 1 == 0


def test_memory_requests_follow_segments():
    length = 40
    data, pilot = memory_chips([length] + MEMORY["e1_like"][1:])
    lane = Lane(memory_code=memory_source(data, pilot))
    lane.write(9, CODE_LEN, length)
    lane.write(9, CODE_FREQ, (1 << 29) - 1)
    lane.write(9, CTRL, 0x03 | 2 << 8)
    lane.turn(0, sync=True)
    for _ in range(2 * length):
        lane.turn(0, skip=8)
    segments = [r.segment for r in lane.requests]
    print(f"segments requested: {segments}")
    assert segments[:8] == [0, 1, 2, 0, 1, 2, 0, 1]
    assert all(r.sat == 2 and r.slot == 9 for r in lane.requests)


def test_register_fields():
    lane = Lane()
    lane.write(6, GOLD_R1, 0xFFFF_FFFF)
    lane.write(6, SPACING, 0x1FF)
    lane.write(6, CODE_LEN, 0xFFFF)
    lane.write(6, CTRL, 0xFFFF_FFFE)
    lane.write(6, STATUS, 0xFFFF_FFFF)
    assert lane.read(6, GOLD_R1) == 0x3FFF_3FFF
    assert lane.read(6, SPACING) == 0xFF
    assert lane.read(6, CODE_LEN) == 0x3FFF
    assert lane.read(6, CTRL) == 0xF1E
    assert lane.read(6, STATUS) == 0
    assert lane.read(6, 11) == 0

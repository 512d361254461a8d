#!/usr/bin/env python3
"""Lane testbench cases: programmed codes, scripts and expected dumps.

Writes into tests/cases/ (run from anywhere):
  lane_memory_codes.hex      memory-code table, satellite * 256 + segment, as code_rsp_chips
  lane_gold_settings.hex     GOLD_R1, GOLD_R2_DATA and GOLD_R2_PILOT of two E5a and two E5b satellites
  lane_<case>_script.hex     one 64-bit operation a line, executed by tb/corr_lane_tb.sv
  lane_<case>_dumps.hex      the dump words that model/slot.py gives for the script

Script operations (bits 63:60):
  0 end
  1 write     slot[59:56] register[51:48] value[31:0]
  2 turns     rate[56] skip[55:52] sync[48] count[31:0]; sync applies to the first turn only
  3 read      slot[59:56] register[51:48] expected value[31:0], taken once all dumps are in
  4 hold      flag[0]; the testbench stops or resumes dump_accept on a turn boundary
  5 seed      value[31:0] of the sample generator
  6 matched   slot[59:56] stream[51:48] count[31:0]; full-scale turns matched to the slot's prompt
  7 codes     wait until every code request has been answered

Every turn takes the next word of a 32-bit xorshift generator (13, 17, 5) as its sample.
A dump word is slot[79:76] tap[75:72] epoch[71:64] i[63:32] q[31:0], I and Q sign-extended.
The list ends with a word of all ones.
"""

import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import slot  # noqa: E402
from model.slot import (CARR_FREQ, CARR_PHASE, CODE_FREQ, CODE_LEN, CODE_PHASE,  # noqa: E402
                        CTRL, GOLD_R1, GOLD_R2_DATA, GOLD_R2_PILOT, SPACING, STATUS, Lane)

CASES = ROOT / "tests" / "cases"
MASK32 = 0xFFFFFFFF


def config_taps():
    """TAPS as rtl/common/corr_config_pkg.sv sets it for every lane."""
    text = (ROOT / "rtl" / "common" / "corr_config_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit("no TAPS in rtl/common/corr_config_pkg.sv")
    return int(match.group(1))


TAPS = config_taps()

# Register-1 and register-2 taps of the two E5 bands come from lane_codes.txt. The
# second satellite of each band has start states chosen here.
SECOND_STARTS = {"e5a_like": (0x1F35, 0x06C9), "e5b_like": (0x0B72, 0x3A0E)}


def load_codes():
    gold = {}
    for line in (CASES / "lane_codes.txt").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "gold":
            gold[fields[1]] = [int(v, 0) for v in fields[2:]]
    return gold


def satellites():
    """Gold settings (length, r1 taps, r1 start, r2d taps, r2d start, r2p taps, r2p start)."""
    gold = load_codes()
    table = {}
    for band in ("e5a_like", "e5b_like"):
        first = gold[band]
        second = list(first)
        second[4], second[6] = SECOND_STARTS[band]
        table[band + "_1"] = first
        table[band + "_2"] = second
    return table


def memory_table():
    """Random chips for 16 satellites of 256 segments."""
    rng = random.Random(4092)
    return [rng.getrandbits(32) for _ in range(16 * 256)]


class Sampler:
    def __init__(self, seed):
        self.state = seed & MASK32

    def next(self):
        x = self.state
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
        self.state = x
        return x


class Script:
    """Runs operations on the model and records them with the dumps."""

    def __init__(self, memory=None):
        self.table = memory
        fetch = None
        if memory is not None:
            def fetch(sat, segment):
                return memory[sat * 256 + segment]
        self.lane = Lane(taps=TAPS, memory_code=fetch)
        self.ops = []
        self.dumps = []
        self.sampler = Sampler(1)
        self.turns = 0

    def seed(self, value):
        self.sampler = Sampler(value)
        self.ops.append(5 << 60 | value & MASK32)

    def write(self, index, register, value):
        self.lane.write(index, register, value)
        self.ops.append(1 << 60 | index << 56 | register << 48 | value & MASK32)

    def read(self, index, register):
        value = self.lane.read(index, register)
        self.ops.append(3 << 60 | index << 56 | register << 48 | value)
        return value

    def hold(self, flag):
        self.lane.hold(flag)
        self.ops.append(4 << 60 | int(flag))

    def codes(self):
        self.ops.append(7 << 60)

    def turns_of(self, count, rate=0, skip=0, sync=False):
        self.ops.append(2 << 60 | rate << 56 | skip << 52 | int(sync) << 48 | count)
        for k in range(count):
            words = self.lane.turn(self.sampler.next(), rate=rate, skip=skip, sync=sync and k == 0)
            self.dumps.extend(words)
        self.turns += count

    def matched(self, index, stream, count):
        """Full-scale samples whose sign follows the slot's prompt replica on one stream."""
        self.ops.append(6 << 60 | index << 56 | stream << 48 | count)
        s = self.lane.slots[index]
        for _ in range(count):
            sign = s.pilot[1] ^ (s.boc & (s.code_phase >> 31))
            nibble = 0x7 if sign else 0x8
            sample = self.sampler.next() & ~(0xFF << 8 * stream) | (nibble * 0x11) << 8 * stream
            self.dumps.extend(self.lane.turn(sample))
        self.turns += count

    def save(self, name):
        script = CASES / f"lane_{name}_script.hex"
        dumps = CASES / f"lane_{name}_dumps.hex"
        header = f"// Generated by tests/cases/gen_lane_cases.py from model/slot.py; do not edit\n"
        lines = [f"{op:016x}" for op in self.ops] + ["0000000000000000"]
        script.write_text(header + "\n".join(lines) + "\n")
        lines = []
        for w in self.dumps:
            word = (w.slot << 76 | w.tap << 72 | w.epoch << 64
                    | (w.i & MASK32) << 32 | (w.q & MASK32))
            lines.append(f"{word:020x}")
        lines.append("f" * 20)
        dumps.write_text(header + "\n".join(lines) + "\n")
        print(f"{name}: {len(self.ops)} operations, {self.turns} turns, {len(self.dumps)} dump words")


def program_gold(script, index, setting, length=None):
    code_length, r1t, r1s, r2dt, r2ds, r2pt, r2ps = setting
    script.write(index, CODE_LEN, length or code_length)
    script.write(index, GOLD_R1, r1s << 16 | r1t)
    script.write(index, GOLD_R2_DATA, r2ds << 16 | r2dt)
    script.write(index, GOLD_R2_PILOT, r2ps << 16 | r2pt)


def e5_gold():
    """E5a and E5b data and pilot chips of two satellites each through every tap."""
    rng = random.Random(5)
    sats = satellites()
    script = Script()
    script.seed(0x5EED0E5A)
    names = ["e5a_like_1", "e5a_like_2", "e5b_like_1", "e5b_like_2"]
    fast = (1 << 29) - 1

    # Full 10,230-chip codes on slots 0-3, shorter truncations on 4-7, mixed settings on 8-11
    for index in range(12):
        setting = sats[names[index % 4]]
        length = None
        if 4 <= index < 8:
            length = [1023, 700, 511, 1200][index - 4]
        elif index >= 8:
            length = rng.randrange(300, 2000)
        program_gold(script, index, setting, length)
        script.write(index, CODE_FREQ, fast - rng.getrandbits(12))
        script.write(index, CODE_PHASE, rng.getrandbits(32) if index >= 8 else 0)
        script.write(index, CARR_FREQ, rng.getrandbits(30))
        script.write(index, CARR_PHASE, rng.getrandbits(32))
        script.write(index, SPACING, [0x80, 0x40, 0x20, 0x55, 0xFF, 0x01, 0x33, 0x66][index % 8])
        script.write(index, CTRL, 1 | rng.randrange(4) << 2)

    # Run past the first epoch of slots 0-3 with mostly 51.15 Msps tags
    script.turns_of(1, rate=1, sync=True)
    while min(script.lane.slots[k].epoch for k in range(4)) == 0:
        rate = 1 if rng.random() < 0.9 else 0
        script.turns_of(rng.randrange(100, 600), rate=rate)
    script.turns_of(300, rate=1)
    for index in range(12):
        script.read(index, STATUS)
    script.read(0, GOLD_R2_PILOT)
    script.read(2, GOLD_R1)
    script.save("e5_gold")


def e1_memory(table):
    """E1 memory-code slots with BOC(1,1) and segment refills."""
    rng = random.Random(1)
    script = Script(table)
    script.seed(0x00E1C0DE)
    # Every length leaves at least eight chips in its last segment, so the request for
    # segment 0 has 32 turns to be answered
    lengths = [4092, 4092, 1000, 264, 90, 44, 4092, 48, 4000, 30, 64, 2046]
    for index in range(12):
        script.write(index, CODE_LEN, lengths[index])
        script.write(index, CODE_FREQ, (1 << 29) - 1 - rng.getrandbits(16))
        script.write(index, CODE_PHASE, rng.getrandbits(32))
        script.write(index, CARR_FREQ, rng.getrandbits(29))
        script.write(index, CARR_PHASE, rng.getrandbits(32))
        script.write(index, SPACING, rng.choice([0x10, 0x20, 0x40, 0x80, 0xC0]))
        boc = 0 if index == 11 else 1
        script.write(index, CTRL, 1 | 1 << 1 | rng.randrange(4) << 2 | boc << 4 | (index + 2) % 16 << 8)
    script.codes()

    script.turns_of(1, sync=True)
    while script.turns < 8000:
        rate = 1 if rng.random() < 0.8 else 0
        script.turns_of(rng.randrange(50, 500), rate=rate)
        if rng.random() < 0.2:
            script.turns_of(1, skip=rng.randrange(1, 9))

    # Stop two slots, move them to other satellites and restart them together
    script.write(3, CTRL, 0x12)
    script.write(9, CTRL, 0x12)
    while script.lane.slots[3].running or script.lane.slots[9].running:
        script.turns_of(50, rate=1)
    script.write(3, CODE_PHASE, 0)
    script.write(9, CODE_LEN, 62)
    script.codes()
    script.write(3, CTRL, 0x13 | 14 << 8)
    script.write(9, CTRL, 0x13 | 15 << 8)
    script.codes()
    script.turns_of(1, rate=1, sync=True)
    script.turns_of(1500, rate=1)
    for index in range(12):
        script.read(index, STATUS)
    script.read(3, CTRL)
    script.read(9, CODE_LEN)
    script.read(5, CODE_PHASE)
    script.save("e1_memory")


def e1_full_scale(table, name="e1_full_scale", length=4092):
    """A matched full-scale E1 epoch at 102.3 Msps: 100 turns a chip."""
    script = Script(table)
    script.seed(0x0F0112E1)
    code_freq = 42949673
    for index in range(12):
        script.write(index, CODE_LEN, length)
        script.write(index, CODE_FREQ, code_freq)
        script.write(index, CARR_PHASE, 4 << 29)
        script.write(index, SPACING, 0x20 + 0x10 * index)
        script.write(index, CTRL, 0x01 | 0x02 | 1 << 2 | 0x10 | 7 << 8)
    script.codes()
    script.turns_of(1, sync=True)
    turns = -(-length * (1 << 32) // code_freq)
    script.matched(0, 1, turns - 1)
    for index in range(12):
        script.read(index, STATUS)
    prompt = [w for w in script.dumps if w.slot == 0 and w.tap == (TAPS - 2) // 2][0]
    print(f"{name}: {turns} turns, prompt I {prompt.i}, 24-bit limit {(1 << 23) - 1}")
    assert prompt.i > (1 << 23)
    script.save(name)


def crossing_length(table):
    """Shortest code whose matched epoch still takes the prompt past the 24-bit limit."""
    script = Script(table)
    script.seed(0x0F0112E1)
    script.write(0, CODE_LEN, 4092)
    script.write(0, CODE_FREQ, 42949673)
    script.write(0, CARR_PHASE, 4 << 29)
    script.write(0, SPACING, 0x20)
    script.write(0, CTRL, 0x01 | 0x02 | 1 << 2 | 0x10 | 7 << 8)
    script.turns_of(1, sync=True)
    s = script.lane.slots[0]
    while slot.signed(s.acc_i[(TAPS - 2) // 2], 26) <= (1 << 23):
        script.matched(0, 1, 100)
    return s.fetch - 2 + 1


def main():
    table = memory_table()
    path = CASES / "lane_memory_codes.hex"
    header = "// Generated by tests/cases/gen_lane_cases.py; do not edit\n"
    path.write_text(header + "\n".join(f"{w:08x}" for w in table) + "\n")
    print(f"TAPS {TAPS}, memory codes: {len(table)} segments")

    # Register values of the four Gold satellites for the testbench's own random runs
    path = CASES / "lane_gold_settings.hex"
    lines = []
    for name, setting in satellites().items():
        _, r1t, r1s, r2dt, r2ds, r2pt, r2ps = setting
        lines.append(f"{r1s << 16 | r1t:08x}{r2ds << 16 | r2dt:08x}{r2ps << 16 | r2pt:08x}  // {name}")
    path.write_text(header + "\n".join(lines) + "\n")
    e5_gold()
    e1_memory(table)
    e1_full_scale(table)
    e1_full_scale(table, "e1_crossing", crossing_length(table))


if __name__ == "__main__":
    main()

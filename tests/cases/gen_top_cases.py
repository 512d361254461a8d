#!/usr/bin/env python3
"""Top testbench cases: a turn script and the result words that model/top.py gives for it.

Writes into tests/cases/ (run from anywhere):
  top_reference_script.hex   one 96-bit operation a line, replayed by the reference in tb/corr_ref_top_pkg.sv
  top_reference_results.hex  the kind 1, 2 and 3 result words of model/top.py for the script

tb/corr_top_tb.sv replays the script in its own reference at the start of every run and compares
the words per kind and channel, so the testbench's port of the model is checked against the model
itself before it is used to judge the design.

Script operations (bits 95:92):
  0 end
  1 write   address[47:32] value[31:0]
  2 turn    sync[33] rate[32] sample[31:0]
  3 skip    steps[3:0]

A result line is one 128-bit word. The list ends with a word of all ones.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.top import Top  # noqa: E402

CASES = ROOT / "tests" / "cases"
MASK32 = 0xFFFFFFFF

# Gold settings of tests/cases/lane_codes.txt: register-1 taps and start, register-2 taps
E5A = (0x2015, 0x3FFF, 0x2221)
E5B = (0x2A01, 0x3FFF, 0x2015)


def slot_address(channel, register):
    return 0x1000 + 0x40 * channel + 4 * register


def collector_address(channel, offset):
    return 0x3000 + 0x20 * channel + offset


def band_word(symbol_epochs, turn, shift, pairs):
    return (symbol_epochs - 1) | turn << 8 | shift << 16 | (pairs - 1) << 24


class Script:
    """The model and the script lines that drive it."""

    def __init__(self):
        self.top = Top()
        self.lines = []

    def write(self, address, value):
        value &= MASK32
        self.top.write(address, value)
        self.lines.append(1 << 92 | address << 32 | value)

    def turn(self, data, rate):
        turn = self.top.turn(data, rate)
        self.lines.append(2 << 92 | int(turn.sync) << 33 | (rate & 1) << 32 | (data & MASK32))

    def skip(self, samples, resume):
        turn = self.top.skip(samples, resume)
        self.lines.append(3 << 92 | turn.skip)


def configure(script, rng):
    """Memory codes, secondary codes, bands and twelve channels of all three bands."""
    for sat in range(4):
        data = rng.getrandbits(64)
        pilot = rng.getrandbits(64)
        script.write(0x0040, sat << 8)
        script.write(0x0044, data & MASK32)
        script.write(0x0048, data >> 32)
        script.write(0x0050, 0)
        script.write(0x0040, sat << 8 | 1 << 16)
        script.write(0x004C, pilot & MASK32)
        script.write(0x0050, pilot >> 32)
    script.write(0x0080, rng.getrandbits(25))
    script.write(0x0084, rng.getrandbits(20))
    script.write(0x0088, rng.getrandbits(4))
    for w in range(4):
        script.write(0x0090 + 4 * w, rng.getrandbits(4 if w == 3 else 32))
        script.write(0x00A0 + 4 * w, rng.getrandbits(4 if w == 3 else 32))
    script.write(0x00C0, band_word(1, 2, 1, 2))
    script.write(0x00C4, band_word(2, 1, 0, 1))
    script.write(0x00C8, band_word(4, 1, 3, 1))
    script.write(0x0100, 0x8105)
    script.write(0x0180, 0x0600)

    channels = [0, 1, 2, 13, 14, 27, 40, 52, 65, 78, 83, 95]
    for n, c in enumerate(channels):
        band = n % 3
        script.write(slot_address(c, 1), rng.randrange(-(1 << 25), 1 << 25))
        script.write(slot_address(c, 2), rng.getrandbits(32))
        script.write(slot_address(c, 3), 0x1999999A + rng.getrandbits(22))
        script.write(slot_address(c, 4), rng.getrandbits(32))
        script.write(slot_address(c, 5), 16 if band == 0 else 12)
        if band:
            r1_taps, r1_start, r2_taps = E5A if band == 1 else E5B
            script.write(slot_address(c, 6), r1_start << 16 | r1_taps)
            script.write(slot_address(c, 7), rng.randrange(1, 1 << 14) << 16 | r2_taps)
            script.write(slot_address(c, 8), rng.randrange(1, 1 << 14) << 16 | r2_taps)
        script.write(slot_address(c, 9), rng.randrange(16, 97))
        control = band | (1 << 4 if n in (4, 7) else 0) | (1 << 8 if n == 5 else 0)
        script.write(collector_address(c, 0), control)
        script.write(collector_address(c, 4), rng.randrange(-(1 << 13), 1 << 13) & 0xFFFFFF)
        script.write(collector_address(c, 8), rng.getrandbits(24))
        if n == 5:
            script.write(0x01C0, c | band << 8 | 1 << 16)
    for n, c in enumerate(channels):
        band = n % 3
        source = int(band == 0)
        script.write(slot_address(c, 0), 1 | source << 1 | band << 2 | source << 4 | (n % 4) << 8)
    return channels


def main():
    rng = random.Random(20261)
    script = Script()
    print("configuring the model")
    channels = configure(script, rng)
    script.write(0x0004, 1)
    script.write(0x000C, 3)

    # Samples at both rates, skip turns at the levels and after switches, one of them on the sync turn
    print("running the turn script")
    state = 0x1234567
    rate = 0
    skips = {3: (2, False), 700: (4, True), 1500: (1, False), 2300: (3, True), 3100: (2, False)}
    for number in range(4200):
        if number % 800 == 700:
            rate ^= 1
        if number in skips:
            count, resume = skips[number]
            samples = []
            for _ in range(count):
                state = (state * 1103515245 + 12345) & MASK32
                samples.append((state, rate))
            script.skip(samples, resume)
            continue
        state = (state * 1103515245 + 12345) & MASK32
        script.turn(state, rate)
    script.lines.append(0)

    words = [w for w in script.top.take() if w >> 124 in (1, 2, 3)]
    kinds = [sum(1 for w in words if w >> 124 == k) for k in (1, 2, 3)]
    header = "// Generated by tests/cases/gen_top_cases.py from model/top.py; do not edit\n"
    (CASES / "top_reference_script.hex").write_text(
        header + "".join(f"{line:024x}\n" for line in script.lines))
    (CASES / "top_reference_results.hex").write_text(
        header + "".join(f"{w:032x}\n" for w in words) + "f" * 32 + "\n")
    print(f"wrote {len(script.lines)} script lines and {len(words)} result words "
          f"({kinds[0]} sums, {kinds[1]} decoded, {kinds[2]} sync) for channels {channels}")


if __name__ == "__main__":
    main()

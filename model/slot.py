"""Bit-exact model of one lane: twelve correlator slots and the dump engine.

The model is exact at the lane ports when each configuration access falls in
its slot's window between two turns, every code segment arrives before it is
needed, no running memory-code slot is armed, and every dump is drained before
the same slot's next epoch. Under `hold` it stays exact if the hold starts with
no dump word waiting and no slot reaches an epoch until the held words have
drained after the release.
"""

from collections import namedtuple

MASK32 = 0xFFFFFFFF
MASK26 = (1 << 26) - 1
SLOTS = 12

# Register numbers (cfg_addr)
CTRL = 0
CARR_FREQ = 1
CARR_PHASE = 2
CODE_FREQ = 3
CODE_PHASE = 4
CODE_LEN = 5
GOLD_R1 = 6
GOLD_R2_DATA = 7
GOLD_R2_PILOT = 8
SPACING = 9
STATUS = 10

# Carrier tables indexed by phase[31:29]
COS = (3, 1, -1, -3, -3, -1, 1, 3)
SIN = (1, 3, 3, 1, -1, -3, -3, -1)

Dump = namedtuple("Dump", "slot tap epoch i q")
Request = namedtuple("Request", "slot sat segment")


def signed(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def gold_output(state):
    """Output of a 14-stage register: stage 14, bit 13."""
    return (state >> 13) & 1


def gold_shift(state, taps):
    """One shift: feedback is the parity of the tapped stages, entering stage 1."""
    feedback = (state & taps).bit_count() & 1
    return ((state << 1) | feedback) & 0x3FFF


def wipe(sample, stream, index):
    """Baseband (I, Q) of one stream at carrier phase index phase[31:29]."""
    byte = (sample >> (8 * stream)) & 0xFF
    si = signed(byte, 4)
    sq = signed(byte >> 4, 4)
    c = COS[index]
    s = SIN[index]
    return si * c + sq * s, sq * c - si * s


class Slot:
    """Frequency shadows and live state of one slot."""

    def __init__(self, taps):
        self.taps = taps
        self.carr_freq_shadow = 0
        self.code_freq_shadow = 0
        self.armed = False
        self.running = False
        self.stopping = False
        self.dump_full = False
        self.underrun = False
        self.lost = 0
        self.epoch = 0
        self.pending = [False, False]
        self.valid = [False, False]
        self.buffer = [0, 0]
        self.clear_live()

    def clear_live(self):
        self.carr_phase = 0
        self.carr_freq = 0
        self.code_phase = 0
        self.code_freq = 0
        self.code_len = 0
        self.fetch = 0
        self.fetch_half = 0
        self.r1 = 0
        self.r2d = 0
        self.r2p = 0
        self.r1_taps = self.r1_start = 0
        self.r2d_taps = self.r2d_start = 0
        self.r2p_taps = self.r2p_start = 0
        self.spacing = 0
        self.source = 0
        self.stream = 0
        self.boc = 0
        self.sat = 0
        self.data = [0, 0]
        self.pilot = [0, 0, 0]
        self.acc_i = [0] * self.taps
        self.acc_q = [0] * self.taps

    def status(self):
        return (int(self.armed)
                | int(self.running) << 1
                | int(self.stopping) << 2
                | int(self.dump_full) << 3
                | int(self.underrun) << 4
                | (self.epoch & 0xFF) << 8
                | (self.lost & 0xFF) << 16)

    def gold_chips(self):
        """(data, pilot) chips of the Gold registers' present state."""
        r1 = gold_output(self.r1)
        return r1 ^ gold_output(self.r2d), r1 ^ gold_output(self.r2p)

    def gold_step(self, restart):
        if restart:
            self.r1 = self.r1_start
            self.r2d = self.r2d_start
            self.r2p = self.r2p_start
        else:
            self.r1 = gold_shift(self.r1, self.r1_taps)
            self.r2d = gold_shift(self.r2d, self.r2d_taps)
            self.r2p = gold_shift(self.r2p, self.r2p_taps)

    def memory_chips(self):
        """(data, pilot) chips at the fetch index, from the buffer half in use."""
        if not self.valid[self.fetch_half]:
            self.underrun = True
        word = self.buffer[self.fetch_half]
        bit = self.fetch & 15
        return (word >> bit) & 1, (word >> (16 + bit)) & 1


class Lane:
    """Twelve slots, the wheel and the dump engine of one lane."""

    def __init__(self, taps=6, memory_code=None):
        if not 4 <= taps <= 8:
            raise ValueError("taps must be 4 to 8")
        self.taps = taps
        self.centre = (taps - 2) // 2
        self.memory_code = memory_code
        self.slots = [Slot(taps) for _ in range(SLOTS)]
        self.requests = []
        self.held = []
        self.holding = False
        self.turns = 0

    # Configuration port

    def write(self, slot, register, value):
        """A write to a setting or phase of a running slot is ignored."""
        value &= MASK32
        s = self.slots[slot]
        if register == CTRL:
            if not s.running:
                s.source = (value >> 1) & 1
                s.stream = (value >> 2) & 3
                s.boc = (value >> 4) & 1
                s.sat = (value >> 8) & 0xF
            if value & 1:
                s.armed = True
                s.stopping = False
                if s.source:
                    self._request(slot, 0, 0)
                    self._request(slot, 1, 1)
            else:
                s.armed = False
                s.stopping = s.running
        elif register == CARR_FREQ:
            s.carr_freq_shadow = value
        elif register == CODE_FREQ:
            s.code_freq_shadow = value
        elif s.running:
            return
        elif register == CARR_PHASE:
            s.carr_phase = value
        elif register == CODE_PHASE:
            s.code_phase = value
        elif register == CODE_LEN:
            s.code_len = value & 0x3FFF
        elif register == GOLD_R1:
            s.r1_taps, s.r1_start = value & 0x3FFF, (value >> 16) & 0x3FFF
        elif register == GOLD_R2_DATA:
            s.r2d_taps, s.r2d_start = value & 0x3FFF, (value >> 16) & 0x3FFF
        elif register == GOLD_R2_PILOT:
            s.r2p_taps, s.r2p_start = value & 0x3FFF, (value >> 16) & 0x3FFF
        elif register == SPACING:
            s.spacing = value & 0xFF

    def read(self, slot, register):
        """Settings and phases read their live values, frequencies their shadows."""
        s = self.slots[slot]
        if register == CTRL:
            # Bit 0 equals the arm bit of the last CTRL write
            arm = s.armed or (s.running and not s.stopping)
            return int(arm) | s.source << 1 | s.stream << 2 | s.boc << 4 | s.sat << 8
        values = {
            CARR_FREQ: s.carr_freq_shadow,
            CARR_PHASE: s.carr_phase,
            CODE_FREQ: s.code_freq_shadow,
            CODE_PHASE: s.code_phase,
            CODE_LEN: s.code_len,
            GOLD_R1: s.r1_start << 16 | s.r1_taps,
            GOLD_R2_DATA: s.r2d_start << 16 | s.r2d_taps,
            GOLD_R2_PILOT: s.r2p_start << 16 | s.r2p_taps,
            SPACING: s.spacing,
            STATUS: s.status(),
        }
        return values.get(register, 0)

    def hold(self, flag):
        """Stop (True) or resume (False) taking dump words, as the top's hold does."""
        self.holding = flag

    # Code segments

    def _request(self, slot, half, segment):
        s = self.slots[slot]
        self.requests.append(Request(slot, s.sat, segment))
        s.valid[half] = False
        if self.memory_code is None:
            return
        s.buffer[half] = self.memory_code(s.sat, segment) & MASK32
        s.valid[half] = True

    # Wheel turn

    def turn(self, data, rate=0, skip=0, sync=False):
        """One wheel turn; returns the dump words it causes, in port order."""
        data &= MASK32
        steps = skip if skip else 1 + (rate & 1)
        words = []
        if not self.holding:
            words.extend(self.held)
            self.held = []
        for index, s in enumerate(self.slots):
            if sync and s.armed:
                self._start(s)
            if s.running:
                self._step(index, s, data, steps, skip != 0, words)
        self.turns += 1
        if self.holding:
            self.held.extend(words)
            return []
        for word in words:
            self.slots[word.slot].dump_full = False
        return words

    def _start(self, s):
        s.armed = False
        s.running = True
        s.stopping = False
        s.underrun = False
        s.lost = 0
        s.epoch = 0
        s.carr_freq = s.carr_freq_shadow
        s.code_freq = s.code_freq_shadow
        s.acc_i = [0] * self.taps
        s.acc_q = [0] * self.taps

        # Load the chip window with chips 0 and 1 and leave the fetch at 2
        s.fetch = 0
        s.fetch_half = 0
        if s.source:
            d0, p0 = s.memory_chips()
            s.fetch = 1
            d1, p1 = s.memory_chips()
        else:
            s.gold_step(True)
            d0, p0 = s.gold_chips()
            s.gold_step(False)
            d1, p1 = s.gold_chips()
            s.gold_step(False)
        s.fetch = 2
        s.data = [d0, d1]
        s.pilot = [p0, p0, p1]

    def _step(self, index, s, data, steps, skip, words):
        # Correlate with the phases before the advance
        if not skip:
            self._accumulate(s, data)

        s.carr_phase = (s.carr_phase + ((steps * s.carr_freq) & MASK32)) & MASK32
        total = s.code_phase + ((steps * s.code_freq) & MASK32)
        s.code_phase = total & MASK32
        if total >> 32 and self._advance(index, s):
            self._epoch(index, s, words)

    def _accumulate(self, s, data):
        i, q = wipe(data, s.stream, s.carr_phase >> 29)
        frac = s.code_phase >> 24
        for t in range(self.taps - 1):
            position = frac + (self.centre - t) * s.spacing
            if position < 0:
                chip = s.pilot[0]
            elif position >= 256:
                chip = s.pilot[2]
            else:
                chip = s.pilot[1]
            sign = chip ^ (s.boc & (position >> 7) & 1)
            self._add(s, t, i, q, sign)
        sign = s.data[0] ^ (s.boc & (frac >> 7))
        self._add(s, self.taps - 1, i, q, sign)

    @staticmethod
    def _add(s, t, i, q, sign):
        if sign:
            i = -i
            q = -q
        s.acc_i[t] = (s.acc_i[t] + i) & MASK26
        s.acc_q[t] = (s.acc_q[t] + q) & MASK26

    def _advance(self, index, s):
        """One chip: shift the window, fetch the next chip. True at an epoch."""
        if s.source:
            d, p = s.memory_chips()
        else:
            d, p = s.gold_chips()
        s.data = [s.data[1], d]
        s.pilot = [s.pilot[1], s.pilot[2], p]

        fetch = s.fetch + 1
        if fetch == s.code_len:
            fetch = 0
        s.fetch = fetch & 0x3FFF
        if s.source:
            if s.fetch & 15 == 0:
                free = s.fetch_half
                s.fetch_half ^= 1
                segment = (s.fetch >> 4) + 1
                if segment << 4 >= s.code_len:
                    segment = 0
                self._request(index, free, segment & 0xFF)
        else:
            s.gold_step(s.fetch == 0)
        return s.fetch == 2

    def _epoch(self, index, s, words):
        if s.dump_full:
            s.lost = min(s.lost + 1, 255)
        else:
            s.dump_full = True
            for t in range(self.taps):
                words.append(Dump(index, t, s.epoch & 0xFF,
                                  signed(s.acc_i[t], 26), signed(s.acc_q[t], 26)))
        s.epoch = (s.epoch + 1) & 0xFF
        s.acc_i = [0] * self.taps
        s.acc_q = [0] * self.taps
        s.carr_freq = s.carr_freq_shadow
        s.code_freq = s.code_freq_shadow
        if s.stopping:
            s.running = False
            s.stopping = False

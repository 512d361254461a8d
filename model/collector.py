"""Bit-exact model of the dump collector."""

import math

MASK32 = 0xFFFFFFFF
MASK24 = 0xFFFFFF
LANES = 8
SLOTS = 12
CHANNELS = LANES * SLOTS

E1 = 0
E5A = 1
E5B = 2

PILOT_LENGTH = (25, 100, 100)
RATIO = (65536, 48940, 50216)

# Global registers (byte addresses)
SEC_E1_PILOT = 0x0080
SEC_E5A_DATA = 0x0084
SEC_E5B_DATA = 0x0088
SEC_E5A_PILOT = 0x0090
SEC_E5B_PILOT = 0x00A0
BAND_E1 = 0x00C0
BAND_E5A = 0x00C4
BAND_E5B = 0x00C8
OVERRUN = 0x00D0

# Channel registers, offsets from 0x3000 + 0x20 * channel
CHANNEL_BASE = 0x3000
CTRL = 0x00
AIDING_RATE = 0x04
AIDING_PHASE = 0x08
STATE = 0x0C

BAND_RESET = (0x0000_0200, 0x0000_0113, 0x0000_0103)
STATE_RESET = 0x3FF1_1F7F

# Quarter-wave sine, 128 * sin(2 pi k / 256) rounded half up
QUARTER_SINE = tuple(math.floor(128 * math.sin(2 * math.pi * k / 256) + 0.5)
                     for k in range(65))

RESULT_SUM = 1


class RegisterError(Exception):
    """An access to an address that the collector does not map."""


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sine(angle):
    """Table sine of angle * 2 pi / 256, scaled by 128."""
    quadrant = (angle >> 6) & 3
    index = angle & 63
    if quadrant & 1:
        index = 64 - index
    value = QUARTER_SINE[index]
    return -value if quadrant & 2 else value


def rotate(i, q, phase):
    """Turn (i, q) back by the aiding phase, rounding half up."""
    angle = (phase >> 16) & 0xFF
    c = sine((angle + 64) & 0xFF)
    s = sine(angle)
    return (i * c + q * s + 64) >> 7, (q * c - i * s + 64) >> 7


def quarter_turn(i, q, turn):
    """Multiply i + jq by j ** turn."""
    turn &= 3
    if turn == 1:
        return -q, i
    if turn == 2:
        return -i, -q
    if turn == 3:
        return q, -i
    return i, q


def clamp(value, low, high):
    return max(low, min(high, value))


def increment(rate, band):
    """Aiding phase step of one epoch: the E1 rate scaled by the band ratio."""
    return (signed(rate, 24) * RATIO[band]) >> 16


class Channel:
    """Registers and state of one channel."""

    def __init__(self):
        self.band = E1
        self.hard = 0
        self.acquisition = 0
        self.found = 0
        self.rate = 0
        self.phase = 0
        self.set_state(STATE_RESET)
        self.hold_i = [0, 0]
        self.hold_q = [0, 0]
        self.waiting = 0

    def set_state(self, value):
        self.pilot = value & 0x7F
        self.symbol = (value >> 8) & 0x1F
        self.pair = (value >> 16) & 1
        self.interval = (value >> 20) & 0xF
        self.pairs = (value >> 24) & 0x3F

    def state(self):
        return (self.pilot
                | self.symbol << 8
                | self.pair << 16
                | self.interval << 20
                | self.pairs << 24)

    def first(self):
        """True while the channel is in the first epoch of an interval."""
        return self.pairs == 0 and self.pair == 0 and self.symbol == 0


class Collector:
    """Dump collector of the top level, for TAPS taps a slot.

    Dump words are given in each lane's port order. Outputs collect in
    `symbols`, `acquisitions` and `results`, and those of one channel come in
    the collector's order. Outputs of different channels may interleave in
    any order at the ports. A closed buffer is read out at once, labelled
    with the count of the interval that was closed, so the model never cuts
    off a readout and its OVERRUN count stays 0. The design cuts off a
    readout whose buffer reopens before its last word has been read, and
    `cut_readouts` judges its sum words against the model's. The model is
    exact when each decision and each acq_done arrives before the channel's
    next tap 0.
    """

    def __init__(self, taps=6):
        if not 4 <= taps <= 8:
            raise ValueError("taps must be 4 to 8")
        self.taps = taps
        self.sums_per_channel = taps - 1
        self.prompt = (taps - 2) // 2
        self.banks = 4 if taps <= 6 else 6
        self.bank_channels = CHANNELS // self.banks
        self.buffer_rows = self.bank_channels * self.sums_per_channel
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.sums = {}
        self.e1_pilot = 0
        self.e5a_data = 0
        self.e5b_data = 0
        self.e5a_pilot = [0, 0, 0, 0]
        self.e5b_pilot = [0, 0, 0, 0]
        self.band_config = list(BAND_RESET)
        self.symbols = []
        self.acquisitions = []
        self.results = []

    # Register bus

    def write(self, address, value):
        value &= MASK32
        if CHANNEL_BASE <= address < CHANNEL_BASE + 0x20 * CHANNELS:
            c, offset = divmod(address - CHANNEL_BASE, 0x20)
            self._write_channel(self.channels[c], offset & ~3, value)
            return
        address &= ~3
        if address == SEC_E1_PILOT:
            self.e1_pilot = value & 0x1FF_FFFF
        elif address == SEC_E5A_DATA:
            self.e5a_data = value & 0xF_FFFF
        elif address == SEC_E5B_DATA:
            self.e5b_data = value & 0xF
        elif SEC_E5A_PILOT <= address < SEC_E5A_PILOT + 16:
            word = (address - SEC_E5A_PILOT) >> 2
            self.e5a_pilot[word] = value & (0xF if word == 3 else MASK32)
        elif SEC_E5B_PILOT <= address < SEC_E5B_PILOT + 16:
            word = (address - SEC_E5B_PILOT) >> 2
            self.e5b_pilot[word] = value & (0xF if word == 3 else MASK32)
        elif BAND_E1 <= address <= BAND_E5B:
            self.band_config[(address - BAND_E1) >> 2] = value & 0x3F0F_031F
        elif address == OVERRUN:
            pass
        else:
            raise RegisterError(hex(address))

    def read(self, address):
        if CHANNEL_BASE <= address < CHANNEL_BASE + 0x20 * CHANNELS:
            c, offset = divmod(address - CHANNEL_BASE, 0x20)
            return self._read_channel(self.channels[c], offset & ~3)
        address &= ~3
        if address == SEC_E1_PILOT:
            return self.e1_pilot
        if address == SEC_E5A_DATA:
            return self.e5a_data
        if address == SEC_E5B_DATA:
            return self.e5b_data
        if SEC_E5A_PILOT <= address < SEC_E5A_PILOT + 16:
            return self.e5a_pilot[(address - SEC_E5A_PILOT) >> 2]
        if SEC_E5B_PILOT <= address < SEC_E5B_PILOT + 16:
            return self.e5b_pilot[(address - SEC_E5B_PILOT) >> 2]
        if BAND_E1 <= address <= BAND_E5B:
            return self.band_config[(address - BAND_E1) >> 2]
        if address == OVERRUN:
            return 0
        raise RegisterError(hex(address))

    @staticmethod
    def _write_channel(ch, offset, value):
        if offset == CTRL:
            ch.band = value & 3
            ch.hard = (value >> 4) & 1
            ch.acquisition = (value >> 8) & 1
            ch.found = 0
        elif offset == AIDING_RATE:
            ch.rate = value & MASK24
        elif offset == AIDING_PHASE:
            ch.phase = value & MASK24
        elif offset == STATE:
            ch.set_state(value)
        else:
            raise RegisterError(hex(offset))

    @staticmethod
    def _read_channel(ch, offset):
        if offset == CTRL:
            return ch.band | ch.hard << 4 | ch.acquisition << 8 | ch.found << 9
        if offset == AIDING_RATE:
            return ch.rate
        if offset == AIDING_PHASE:
            return ch.phase
        if offset == STATE:
            return ch.state()
        raise RegisterError(hex(offset))

    # Band parameters

    def _band(self, ch):
        """Band index used for tables: a band field of 3 acts as E1."""
        return ch.band if ch.band < 3 else E1

    def _symbol_epochs(self, band):
        return (self.band_config[band] & 0x1F) + 1

    def _turn(self, band):
        return (self.band_config[band] >> 8) & 3

    def _shift(self, band):
        return (self.band_config[band] >> 16) & 0xF

    def _interval_pairs(self, band):
        return ((self.band_config[band] >> 24) & 0x3F) + 1

    def _pilot_chip(self, band, index):
        if band == E1:
            return (self.e1_pilot >> index) & 1 if index < 25 else 0
        words = self.e5a_pilot if band == E5A else self.e5b_pilot
        return (words[index >> 5] >> (index & 31)) & 1 if index < 100 else 0

    def _data_chip(self, band, index):
        if band == E5A:
            return (self.e5a_data >> index) & 1 if index < 20 else 0
        if band == E5B:
            return (self.e5b_data >> index) & 1 if index < 4 else 0
        return 0

    # Epoch bookkeeping

    def _symbol_end(self, ch, band):
        pilot_end = not ch.acquisition and ch.pilot >= PILOT_LENGTH[band] - 1
        return ch.symbol >= self._symbol_epochs(band) - 1 or pilot_end

    def _pair_end(self, ch, band):
        return self._symbol_end(ch, band) and ch.pair == 1

    def _interval_end(self, ch, band):
        return (self._pair_end(ch, band)
                and ch.pairs >= self._interval_pairs(band) - 1)

    def _advance(self, c, ch, band):
        symbol_end = self._symbol_end(ch, band)
        pair_end = symbol_end and ch.pair == 1
        interval_end = pair_end and ch.pairs >= self._interval_pairs(band) - 1
        ch.pilot = 0 if ch.pilot >= PILOT_LENGTH[band] - 1 else ch.pilot + 1
        ch.symbol = 0 if symbol_end else (ch.symbol + 1) & 0x1F
        ch.pair ^= int(symbol_end)
        if pair_end:
            ch.pairs = 0 if interval_end else (ch.pairs + 1) & 0x3F
        if interval_end:
            ch.interval = (ch.interval + 1) & 0xF
        if ch.acquisition and ch.found:
            ch.acquisition = 0
            ch.found = 0

    # Sum rows

    def _row(self, c, buffer, index):
        bank, local = divmod(c, self.bank_channels)
        row = buffer * self.buffer_rows + local * self.sums_per_channel + index
        return bank, row

    def sum(self, c, buffer, index):
        """Present (I, Q) of one sum row as signed 32-bit values."""
        i, q = self.sums.get(self._row(c, buffer, index), (0, 0))
        return signed(i, 32), signed(q, 32)

    def _accumulate(self, c, buffer, index, i, q, first):
        key = self._row(c, buffer, index)
        old_i, old_q = (0, 0) if first else self.sums.get(key, (0, 0))
        self.sums[key] = ((old_i + i) & MASK32, (old_q + q) & MASK32)

    # Ports

    def dump(self, lane, slot, tap, epoch, i, q):
        """One dump word; epoch is carried on the port and not used."""
        del epoch
        c = SLOTS * lane + slot
        ch = self.channels[c]
        band = self._band(ch)
        i = signed(i, 26)
        q = signed(q, 26)
        if tap == 0:
            self._advance(c, ch, band)
        ri, rq = rotate(i, q, ch.phase)
        if tap == self.taps - 1:
            self._data_prompt(c, ch, band, ri, rq)
            return
        if tap == self.prompt and ch.acquisition:
            self.acquisitions.append((c, ri & MASK32))
        if not ch.acquisition and self._pilot_chip(band, ch.pilot):
            ri, rq = -ri, -rq
        self._accumulate(c, ch.interval & 1, tap, ri, rq, ch.first())

    def _data_prompt(self, c, ch, band, ri, rq):
        shift = self._shift(band)
        turn = self._turn(band) ^ (self._data_chip(band, ch.symbol) << 1)
        di = clamp(ri >> shift, -65536, 65535)
        dq = clamp(rq >> shift, -65536, 65535)
        di, dq = quarter_turn(di, dq, turn)
        half = ch.pair
        base_i = 0 if ch.symbol == 0 else ch.hold_i[half]
        base_q = 0 if ch.symbol == 0 else ch.hold_q[half]
        ch.hold_i[half] = clamp(base_i + di, -32768, 32767)
        ch.hold_q[half] = clamp(base_q + dq, -32768, 32767)
        ch.phase = (ch.phase + increment(ch.rate, band)) & MASK24
        if not self._pair_end(ch, band):
            return
        self.symbols.append((c, ch.hold_i[0] & 0xFFFF, ch.hold_i[1] & 0xFFFF))
        if ch.hard:
            self._join(c, ch, band, int(ch.hold_i[0] < 0), int(ch.hold_i[1] < 0))
        else:
            ch.waiting = 1

    def decision(self, channel, sign0, sign1):
        """Decoder decision for the channel's last symbol pair (1 means -1)."""
        ch = self.channels[channel]
        if not ch.waiting:
            return
        ch.waiting = 0
        self._join(channel, ch, self._band(ch), sign0 & 1, sign1 & 1)

    def acq_done(self, channel, phase):
        """Secondary-code phase found: the pilot chip of the channel's next epoch."""
        ch = self.channels[channel]
        if ch.acquisition:
            phase &= 0x7F
            ch.pilot = PILOT_LENGTH[self._band(ch)] - 1 if phase == 0 else phase - 1
            ch.found = 1

    def _join(self, c, ch, band, sign0, sign1):
        shift = self._shift(band)
        ji = (-ch.hold_i[0] if sign0 else ch.hold_i[0]) + (-ch.hold_i[1] if sign1 else ch.hold_i[1])
        jq = (-ch.hold_q[0] if sign0 else ch.hold_q[0]) + (-ch.hold_q[1] if sign1 else ch.hold_q[1])
        buffer = ch.interval & 1
        self._accumulate(c, buffer, self.prompt, ji << shift, jq << shift, False)
        if self._interval_end(ch, band):
            self._readout(c, buffer, ch.interval)

    def _readout(self, c, buffer, interval):
        for index in range(self.sums_per_channel):
            i, q = self.sums.get(self._row(c, buffer, index), (0, 0))
            self.results.append(result_word(c, index, interval, i, q))


def result_word(channel, index, interval, i, q):
    """Kind-1 result word of one coherent sum."""
    return (RESULT_SUM << 124
            | (channel & 0x7F) << 117
            | (index & 7) << 114
            | (interval & 0xF) << 110
            | (i & MASK32) << 32
            | (q & MASK32))


def cut_readouts(expected, got, sums):
    """Match one channel's sum words from the design against the model's.

    Both lists are in order. A readout whose buffer reopened is cut off: the
    design sends a first part of it, possibly nothing, and counts it in
    OVERRUN. Returns the number of readouts not sent whole and a list of
    problems, one for each word that neither continues the current readout
    nor begins a later one.
    """
    readouts = len(expected) // sums
    current = 0
    index = 0
    missing = 0
    problems = []
    for n, word in enumerate(got):
        if current < readouts and word == expected[current * sums + index]:
            index += 1
            if index == sums:
                current += 1
                index = 0
            continue

        # Skip the cut-off readouts up to the one that this word begins
        later = next((r for r in range(current + 1, readouts) if word == expected[r * sums]), None)
        if later is None:
            channel, k, interval, _, _ = parse_result(word)
            problems.append(f"sum word {n} (ch {channel} k {k} interval {interval}) begins no later readout")
            continue
        missing += later - current
        current = later
        index = 1

    # A readout left part-way and those never begun are cut off too
    if index:
        missing += 1
        current += 1
    return missing + readouts - current, problems


def parse_result(word):
    """Fields of a kind-1 result word: (channel, index, interval, i, q)."""
    return ((word >> 117) & 0x7F, (word >> 114) & 7, (word >> 110) & 0xF,
            signed(word >> 32, 32), signed(word, 32))

"""Bit-exact model of the Viterbi decoder of the top level.

The model is exact at the decision port and in the decoded-bit result words
of each channel, as long as no pair overruns a pending pair of its channel and
no word is dropped for a full word queue (VIT_STATUS counts both). The decoder
can answer pairs of different channels in another order than they arrive.
"""

from collections import namedtuple

CHANNELS = 96
STATES = 64
METRIC_BITS = 7
METRIC_MASK = (1 << METRIC_BITS) - 1
SURVIVOR_STEPS = 32
WINDOW = 16

# Generator polynomials (octal), bit 6 is the current input
G1 = 0o171
G2 = 0o133

# Register addresses
VIT_CONTROL = 0x0100
VIT_STATUS = 0x0104
CHANNEL_BASE = 0x4000
CHANNEL_STRIDE = 0x20

KIND_DECODED = 2

Decision = namedtuple("Decision", "channel sign0 sign1")


class RegisterError(Exception):
    """An access that the bus answers with ERROR."""


def parity(value):
    return value.bit_count() & 1


def encode(bit, state, invert=0):
    """Symbols (c1, c2) sent for input `bit` from `state`, 1 meaning -1."""
    register = (bit << 6) | state
    return parity(register & G1), parity(register & G2) ^ invert


def next_state(state, bit):
    return (bit << 5) | (state >> 1)


def quantise(soft, shift):
    """Soft symbol to the range -3..3 by an arithmetic right shift."""
    value = soft >> shift
    return max(-3, min(3, value))


def cost(bit, symbol):
    """Branch cost of one symbol: its magnitude when the sign disagrees."""
    if bit:
        return max(symbol, 0)
    return max(-symbol, 0)


def before(a, b):
    """Modular compare of two metrics: a is smaller than b."""
    return ((a - b) & METRIC_MASK) >> (METRIC_BITS - 1) == 1


def convolve(bits, invert=0, state=0):
    """Encoder output for a bit sequence as a list of (c1, c2)."""
    symbols = []
    for bit in bits:
        symbols.append(encode(bit, state, invert))
        state = next_state(state, bit)
    return symbols


class Channel:
    """State of one channel: metrics, survivors and the pair-phase rule."""

    def __init__(self):
        self.restart()

    def restart(self):
        self.metrics = [0] * STATES
        self.survivors = [[0] * STATES for _ in range(SURVIVOR_STEPS)]
        self.step = 0
        self.held = 0
        self.align = 0
        self.start = 0
        self.phases = (0, 0)

    def status(self):
        return (self.step
                | (self.held & 7) << 5
                | self.start << 8
                | self.align << 15)


class Decoder:
    """Viterbi decoder for all channels, with its register file."""

    def __init__(self):
        self.shift = 0
        self.invert = 0
        self.threshold = 10
        self.dropped = 0
        self.channels = [Channel() for _ in range(CHANNELS)]

    # Register bus
    def write(self, address, value):
        if address == VIT_CONTROL:
            self.shift = value & 0xF
            self.invert = (value >> 4) & 1
            self.threshold = (value >> 8) & 0x7F
        elif address == VIT_STATUS:
            self.dropped = 0
        else:
            channel = self._channel(address)
            if value & 1:
                self.channels[channel].restart()

    def read(self, address):
        if address == VIT_CONTROL:
            return self.shift | self.invert << 4 | self.threshold << 8
        if address == VIT_STATUS:
            return self.dropped << 8
        return self.channels[self._channel(address)].status()

    @staticmethod
    def _channel(address):
        offset = address - CHANNEL_BASE
        if offset < 0 or offset >= CHANNELS * CHANNEL_STRIDE or offset % CHANNEL_STRIDE:
            raise RegisterError(hex(address))
        return offset // CHANNEL_STRIDE

    # Symbol pairs
    def pair(self, channel, soft0, soft1):
        """One symbol pair: returns the Decision and a list of result words."""
        state = self.channels[channel]
        q0 = quantise(soft0, self.shift)
        q1 = quantise(soft1, self.shift)

        # Choose the pair phase
        if state.align:
            x0, x1 = state.held, q0
        else:
            x0, x1 = q0, q1
        align = state.align
        state.held = q1

        # Add, compare and select
        old = state.metrics
        new = [0] * STATES
        decisions = [0] * STATES
        for target in range(STATES):
            bit = target >> 5
            low = (target & 31) << 1
            c1, c2 = encode(bit, low, self.invert)
            even = (old[low] + cost(c1, x0) + cost(c2, x1)) & METRIC_MASK
            c1, c2 = encode(bit, low | 1, self.invert)
            odd = (old[low | 1] + cost(c1, x0) + cost(c2, x1)) & METRIC_MASK
            if before(odd, even):
                new[target] = odd
                decisions[target] = 1
            else:
                new[target] = even
        state.metrics = new

        # Find the best state, the lowest number among equal metrics
        best = 0
        for target in range(1, STATES):
            if before(new[target], new[best]):
                best = target

        # Re-encode the branch into the best state
        bit = best >> 5
        previous = ((best & 31) << 1) | decisions[best]
        c1, c2 = encode(bit, previous, self.invert)
        if align:
            decision = Decision(channel, c2, int(q1 < 0))
        else:
            decision = Decision(channel, c1, c2)

        # Judge the pair phase by the metric growth of each window, except in
        # the two windows after a move, while the paths re-converge
        step = state.step
        if step % WINDOW == WINDOW - 1:
            settling = state.align != state.phases[0] or state.phases[0] != state.phases[1]
            state.phases = (state.align, state.phases[0])
            growth = (new[best] - state.start) & METRIC_MASK
            if growth > self.threshold and not settling:
                state.align ^= 1
            state.start = new[best]

        # Store the survivors and trace back after every fourth step
        pointer = step
        state.survivors[pointer] = decisions
        state.step = (step + 1) % SURVIVOR_STEPS
        words = []
        if pointer % 4 == 3:
            words.append(self._traceback(channel, state, best, pointer, step, align))
        return decision, words

    @staticmethod
    def _traceback(channel, state, best, pointer, step, align):
        bits = 0
        current = best
        for depth in range(SURVIVOR_STEPS):
            index = (pointer - depth) % SURVIVOR_STEPS
            if depth >= SURVIVOR_STEPS - 4:
                bits |= (current >> 5) << (SURVIVOR_STEPS - 1 - depth)
            decision = state.survivors[index][current]
            current = ((current & 31) << 1) | decision
        return (KIND_DECODED << 124
                | channel << 117
                | align << 116
                | step << 111
                | bits)


def decode_word(word):
    """Fields of a decoded-bit result word."""
    return {
        "kind": word >> 124,
        "channel": (word >> 117) & 0x7F,
        "align": (word >> 116) & 1,
        "step": (word >> 111) & 0x1F,
        "bits": [(word >> k) & 1 for k in range(4)],
    }

"""Bit-exact model of the secondary-code sync unit of the top level.

The model is exact at the acq_done port and in the sync result words as long
as no prompt reaches a context whose previous prompt is still waiting
(SYNC_STATUS flags that case as an overrun) and no result word is dropped
(SYNC_DROPPED counts those). Searches that end in one burst of prompts are
reported lowest context first, which may differ from the model's order.
"""

from collections import namedtuple

CONTEXTS = 16
CODES = ("e1_pilot", "e5a_pilot", "e5b_pilot")
LENGTHS = {"e1_pilot": 25, "e5a_pilot": 100, "e5b_pilot": 100}

# Register addresses
SYNC_CONTROL = 0x0180
SYNC_STATUS = 0x0184
SYNC_DROPPED = 0x0188
CONTEXT_BASE = 0x01C0

KIND_SYNC = 3
LIMIT = (1 << 15) - 1

Done = namedtuple("Done", "channel phase")


class RegisterError(Exception):
    """An access that the bus answers with ERROR."""


def saturate(value):
    return max(-LIMIT, min(LIMIT, value))


class Context:
    def __init__(self):
        self.channel = 0
        self.code = 0
        self.enable = 0
        self.fresh = 0
        self.metrics = [0] * 128
        self.epochs = 0
        self.position = 0


class SecondarySync:
    """Sixteen acquisition contexts of 128 phase hypotheses each."""

    def __init__(self, codes):
        # codes: name -> integer, bit k = chip k, 1 meaning -1
        self.codes = dict(codes)
        self.shift = 0
        self.epochs = 32
        self.overrun = 0
        self.contexts = [Context() for _ in range(CONTEXTS)]

    # Register bus
    def write(self, address, value):
        if address == SYNC_CONTROL:
            self.shift = value & 0x1F
            self.epochs = (value >> 8) & 0xFF
        elif address == SYNC_STATUS:
            self.overrun &= ~(value >> 16) & 0xFFFF
        elif address == SYNC_DROPPED:
            pass
        else:
            context = self.contexts[self._context(address)]
            context.channel = value & 0x7F
            context.code = (value >> 8) & 3
            context.enable = (value >> 16) & 1
            context.fresh = context.enable

    def read(self, address):
        if address == SYNC_CONTROL:
            return self.shift | self.epochs << 8
        if address == SYNC_STATUS:
            active = sum(c.enable << k for k, c in enumerate(self.contexts))
            return active | self.overrun << 16
        if address == SYNC_DROPPED:
            return 0
        context = self.contexts[self._context(address)]
        return context.channel | context.code << 8 | context.enable << 16

    @staticmethod
    def _context(address):
        offset = address - CONTEXT_BASE
        if offset < 0 or offset >= 4 * CONTEXTS or offset % 4:
            raise RegisterError(hex(address))
        return offset // 4

    def code(self, context):
        name = CODES[min(context.code, 2)]
        return self.codes[name], LENGTHS[name]

    # Prompts
    def prompt(self, channel, value):
        """One acquisition prompt: returns (Done or None, result word or None)."""
        value = value - (1 << 32) if value >> 31 else value
        for number, context in enumerate(self.contexts):
            if context.enable and context.channel == channel:
                return self._update(number, context, value)
        return None, None

    def _update(self, number, context, value):
        code, length = self.code(context)
        if context.fresh:
            context.epochs = 0
            context.position = 0
        scaled = saturate(value >> self.shift)
        rows = (length + 7) // 8
        best = 0
        best_magnitude = -1
        for h in range(8 * rows):
            chip = (code >> ((context.position + h) % length)) & 1
            old = 0 if context.fresh else context.metrics[h]
            metric = saturate(old - scaled if chip else old + scaled)
            context.metrics[h] = metric
            if h < length and abs(metric) > best_magnitude:
                best = h
                best_magnitude = abs(metric)
        context.fresh = 0
        context.epochs = (context.epochs + 1) & 0xFF
        context.position = (context.position + 1) % length
        if context.epochs != self.epochs:
            return None, None

        # Report the phase of the next epoch
        context.enable = 0
        phase = (best + context.position) % length
        metric = context.metrics[best] & 0xFFFF
        word = (KIND_SYNC << 124
                | context.channel << 117
                | phase << 110
                | best << 103
                | number << 96
                | metric)
        return Done(context.channel, phase), word


def decode_word(word):
    """Fields of a sync result word."""
    metric = word & 0xFFFF
    return {
        "kind": word >> 124,
        "channel": (word >> 117) & 0x7F,
        "phase": (word >> 110) & 0x7F,
        "hypothesis": (word >> 103) & 0x7F,
        "context": (word >> 96) & 0xF,
        "metric": metric - 0x10000 if metric >> 15 else metric,
    }

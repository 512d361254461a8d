"""Turn sequence of the sample router.

The router turns the sample stream that leaves the crossing FIFO into wheel
turns. A normal turn carries one sample. A skip turn carries no sample: it
discards one to four samples from the head of the FIFO and advances every
slot by their summed steps (1 for a 102.3 Msps sample, 2 for a 51.15 Msps
sample). The sync turn is the normal turn whose number equals SYNC_TURN.

Which turns are skip turns, and how many samples each discards, depends on
the FIFO level and so on the asynchronous clocks. The model takes both from
the skip event words of the result stream, so it stays exact for any timing.
"""

from collections import namedtuple

MASK32 = 0xFFFFFFFF

MAX_DISCARD = 4
MAX_STEPS = 8

# Result word kind and event codes
KIND_EVENT = 4
EVENT_SKIP = 1
EVENT_MODE = 2
EVENT_OVERFLOW = 3

Turn = namedtuple("Turn", "number data rate skip sync")
Event = namedtuple("Event", "code turn discarded steps resume mode lost")


def steps(samples):
    """NCO steps of a list of (data, rate) samples."""
    return sum(1 + (rate & 1) for _, rate in samples)


def level_discard(level, start_level):
    """Samples that a skip turn for a high FIFO level discards."""
    excess = level + 1 - start_level
    take = min(max(excess, 1), MAX_DISCARD)
    return min(take, level)


def resume_discard(arrivals):
    """Samples that the skip turn after a mode switch discards."""
    return min(max(arrivals, 0), MAX_DISCARD)


def event_word(code, turn, payload):
    """Kind-4 result word."""
    return (KIND_EVENT << 124
            | (code & 0xF) << 108
            | (turn & MASK32) << 64
            | (payload & 0xFFFF))


def skip_word(turn, discarded, step_count, resume):
    return event_word(EVENT_SKIP, turn, (resume & 1) << 8 | (discarded & 7) << 4 | (step_count & 0xF))


def mode_word(turn, mode):
    return event_word(EVENT_MODE, turn, mode & 1)


def overflow_word(turn, lost):
    return event_word(EVENT_OVERFLOW, turn, min(lost, 0xFFFF))


def parse_event(word):
    """Fields of a kind-4 result word as an Event."""
    if word >> 124 != KIND_EVENT:
        raise ValueError("not an event word")
    code = (word >> 108) & 0xF
    turn = (word >> 64) & MASK32
    payload = word & 0xFFFF
    if code == EVENT_SKIP:
        return Event(code, turn, (payload >> 4) & 7, payload & 0xF, (payload >> 8) & 1, None, None)
    if code == EVENT_MODE:
        return Event(code, turn, None, None, None, payload & 1, None)
    if code == EVENT_OVERFLOW:
        return Event(code, turn, None, None, None, None, payload)
    raise ValueError(f"unknown event code {code}")


class Router:
    """Turn numbering, skip turns and the sync turn."""

    def __init__(self):
        self.turn_count = 0
        self.skip_count = 0
        self.sync_turn = 0
        self.sync_armed = False
        self.sync_deferred = False

    def arm_sync(self, turn):
        """A SYNC_TURN write: sample_sync goes out on turn number `turn`."""
        self.sync_turn = turn & MASK32
        self.sync_armed = True
        self.sync_deferred = False

    def normal(self, data, rate=0):
        """One normal turn with one sample."""
        match = self.sync_armed and (self.sync_deferred or self.turn_count == self.sync_turn)
        if match:
            self.sync_armed = False
            self.sync_deferred = False
        turn = Turn(self.turn_count, data & MASK32, rate & 1, 0, match)
        self.turn_count = (self.turn_count + 1) & MASK32
        return turn

    def skip(self, samples, resume=False):
        """One skip turn that discards `samples`, a list of (data, rate).

        Returns the turn and its event word. A sync turn that falls on a skip
        turn moves to the next normal turn.
        """
        if not 1 <= len(samples) <= MAX_DISCARD:
            raise ValueError("a skip turn discards one to four samples")
        count = steps(samples)
        if self.sync_armed and self.turn_count == self.sync_turn:
            self.sync_deferred = True
        turn = Turn(self.turn_count, 0, 0, count, False)
        word = skip_word(self.turn_count, len(samples), count, int(resume))
        self.turn_count = (self.turn_count + 1) & MASK32
        self.skip_count = (self.skip_count + 1) & 0xFFFF
        return turn, word

    def run(self, samples, skips):
        """Turns for a sample list in FIFO order.

        `skips` maps the number of each skip turn to the number of samples it
        discards (or to an Event from parse_event). Returns the list of Turns.
        """
        turns = []
        position = 0
        while position < len(samples):
            number = self.turn_count
            if number in skips:
                entry = skips[number]
                discarded = entry.discarded if isinstance(entry, Event) else entry
                resume = bool(entry.resume) if isinstance(entry, Event) else False
                if position + discarded > len(samples):
                    break
                turn, _ = self.skip(samples[position:position + discarded], resume)
                position += discarded
            else:
                data, rate = samples[position]
                turn = self.normal(data, rate)
                position += 1
            turns.append(turn)
        return turns

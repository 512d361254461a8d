"""Model of the whole correlator at the result port.

The model composes eight lane models (model.slot), the collector
(model.collector), the decoder (model.viterbi), the secondary-code sync
(model.sync) and the router (model.router) behind the AHB address map.

API:

    top = Top(taps=TAPS)
    top.write(address, value)        # AHB write, byte address; RegisterError where the bus answers ERROR
    top.read(address) -> int         # AHB read of a modelled register
    top.turn(data, rate=0)           # one normal turn with one sample from the FIFO
    top.skip(samples, resume=False)  # one skip turn discarding samples, a list of (data, rate)
    top.mode_change(mode)            # the mode-change event of a switch to mode (0 H, 1 L)
    top.run(samples, skips)          # normal and skip turns for a sample list in FIFO order
    top.results                      # result words in the order the model made them
    top.take(kind=None) -> list      # remove and return result words, of one kind if given

Words of different sources, and of different channels of one source, may
leave the result port in another order than the model's. Compare them per
kind and channel. The model has no clocks, so the number of each skip turn,
the samples it discards, and the place of each mode change come from the
event words of the design (model.router.parse_event). TURN_COUNT,
SKIP_COUNT and SYNC_TURN are exact between turns. STATUS gives only the
mode, running and sync-armed bits, and DROPPED reads 0, because the rest
depends on timing. The model sends every sum readout whole and OVERRUN
reads 0, so compare the design's sum words of a run that held res_ready
low with model.collector.cut_readouts.
"""

from model.collector import Collector
from model.router import Router, mode_word
from model.slot import SLOTS, Lane
from model.sync import SecondarySync
from model.viterbi import Decoder

MASK32 = 0xFFFFFFFF
LANES = 8
CHANNELS = LANES * SLOTS

# Taps a slot, as corr_config_pkg gives the design
TAPS = 4

# Global registers (byte addresses)
ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
SYNC_TURN = 0x000C
TURN_COUNT = 0x0010
START_LEVEL = 0x0014
SKIP_LEVEL = 0x0018
DROPPED = 0x001C
SKIP_COUNT = 0x0020
IRQ_STATUS = 0x0024
IRQ_ENABLE = 0x0028

# Memory-code registers
MEMCODE_ROW = 0x0040
MEMCODE_DATA0 = 0x0044
MEMCODE_DATA3 = 0x0050

ID_VALUE = 0x434C4A43
LANE_BASE = 0x1000
LANE_STRIDE = 0x40


class RegisterError(Exception):
    """An access that the bus answers with ERROR."""


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Top:
    """Lanes, collector, decoder, sync and router behind the register map."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.memory = {}
        self.lanes = [Lane(taps, self.memory_code) for _ in range(LANES)]
        self.collector = Collector(taps)
        self.decoder = Decoder()
        self.sync = SecondarySync(self._secondary_codes())
        self.router = Router()
        self.results = []
        self.run_enable = 0
        self.start_level = 4
        self.skip_level = 8
        self.irq_enable = 0
        self.mode = 0
        self.memcode_row = 0
        self.memcode_data = [0, 0, 0, 0]

    # Memory codes

    def memory_row(self, sat, row):
        """128-bit row: data chips in bits 63:0, pilot chips in bits 127:64."""
        return self.memory.get((sat & 0xF, row & 0x3F), 0)

    def memory_code(self, sat, segment):
        """Code response chips: 16 data chips, then 16 pilot chips."""
        row = self.memory_row(sat, segment >> 2)
        quarter = segment & 3
        data = (row >> (16 * quarter)) & 0xFFFF
        pilot = (row >> (64 + 16 * quarter)) & 0xFFFF
        return pilot << 16 | data

    def _memcode_commit(self):
        row = self.memcode_row & 0x3F
        sat = (self.memcode_row >> 8) & 0xF
        old = self.memory_row(sat, row)
        if (self.memcode_row >> 16) & 1:
            new = (self.memcode_data[3] << 96 | self.memcode_data[2] << 64) | (old & ((1 << 64) - 1))
        else:
            new = (old >> 64) << 64 | self.memcode_data[1] << 32 | self.memcode_data[0]
        self.memory[(sat, row)] = new

    # Register bus

    def _secondary_codes(self):
        c = self.collector

        def join(words):
            return sum(w << (32 * k) for k, w in enumerate(words))

        return {"e1_pilot": c.e1_pilot, "e5a_pilot": join(c.e5a_pilot), "e5b_pilot": join(c.e5b_pilot)}

    def write(self, address, value):
        value &= MASK32
        if address & 3:
            raise RegisterError(hex(address))
        if address < 0x0040:
            self._write_global(address, value)
        elif address < 0x0060:
            self._write_memcode(address, value)
        elif 0x0080 <= address < 0x0100 or 0x3000 <= address < 0x3C00:
            self.collector.write(address, value)
            self.sync.codes = self._secondary_codes()
        elif 0x0100 <= address < 0x0180 or 0x4000 <= address < 0x4C00:
            self.decoder.write(address, value)
        elif 0x0180 <= address < 0x0200:
            self.sync.write(address, value)
        elif LANE_BASE <= address < LANE_BASE + LANE_STRIDE * CHANNELS:
            channel, offset = divmod(address - LANE_BASE, LANE_STRIDE)
            lane, slot = divmod(channel, SLOTS)
            self.lanes[lane].write(slot, offset >> 2, value)
        else:
            raise RegisterError(hex(address))

    def read(self, address):
        if address & 3:
            raise RegisterError(hex(address))
        if address < 0x0040:
            return self._read_global(address)
        if address < 0x0060:
            return self._read_memcode(address)
        if 0x0080 <= address < 0x0100 or 0x3000 <= address < 0x3C00:
            return self.collector.read(address)
        if 0x0100 <= address < 0x0180 or 0x4000 <= address < 0x4C00:
            return self.decoder.read(address)
        if 0x0180 <= address < 0x0200:
            return self.sync.read(address)
        if LANE_BASE <= address < LANE_BASE + LANE_STRIDE * CHANNELS:
            channel, offset = divmod(address - LANE_BASE, LANE_STRIDE)
            lane, slot = divmod(channel, SLOTS)
            return self.lanes[lane].read(slot, offset >> 2)
        raise RegisterError(hex(address))

    def _write_global(self, address, value):
        if address == CTRL:
            self.run_enable = value & 1
        elif address == SYNC_TURN:
            self.router.arm_sync(value)
        elif address == START_LEVEL:
            self.start_level = value & 0x1F
        elif address == SKIP_LEVEL:
            self.skip_level = value & 0x1F
        elif address == IRQ_ENABLE:
            self.irq_enable = value & 0x1F
        elif address in (ID, STATUS, TURN_COUNT, DROPPED, SKIP_COUNT, IRQ_STATUS):
            pass
        else:
            raise RegisterError(hex(address))

    def _read_global(self, address):
        r = self.router
        values = {
            ID: ID_VALUE,
            CTRL: self.run_enable,
            STATUS: self.mode | int(r.turn_count != 0 and self.run_enable == 1) << 2 | int(r.sync_armed) << 3,
            SYNC_TURN: r.sync_turn,
            TURN_COUNT: r.turn_count,
            START_LEVEL: self.start_level,
            SKIP_LEVEL: self.skip_level,
            DROPPED: 0,
            SKIP_COUNT: r.skip_count,
            IRQ_STATUS: 0,
            IRQ_ENABLE: self.irq_enable,
        }
        if address not in values:
            raise RegisterError(hex(address))
        return values[address]

    def _write_memcode(self, address, value):
        if address == MEMCODE_ROW:
            self.memcode_row = value & 0x10F3F
        elif MEMCODE_DATA0 <= address <= MEMCODE_DATA3:
            self.memcode_data[(address - MEMCODE_DATA0) >> 2] = value
            if address == MEMCODE_DATA3:
                self._memcode_commit()
        else:
            raise RegisterError(hex(address))

    def _read_memcode(self, address):
        if address == MEMCODE_ROW:
            return self.memcode_row
        if MEMCODE_DATA0 <= address <= MEMCODE_DATA3:
            return self.memcode_data[(address - MEMCODE_DATA0) >> 2]
        raise RegisterError(hex(address))

    # Turns

    def turn(self, data, rate=0):
        """One normal turn; returns the Turn."""
        turn = self.router.normal(data, rate)
        self._wheel(turn)
        return turn

    def skip(self, samples, resume=False):
        """One skip turn discarding `samples`; returns the Turn."""
        turn, word = self.router.skip(samples, resume)
        self.results.append(word)
        self._wheel(turn)
        return turn

    def mode_change(self, mode):
        """The event of a switch to `mode`, before the switch's skip turn."""
        self.mode = mode & 1
        self.results.append(mode_word(self.router.turn_count, self.mode))

    def run(self, samples, skips):
        """Turns for a sample list in FIFO order; `skips` as in Router.run."""
        turns = []
        position = 0
        while position < len(samples):
            entry = skips.get(self.router.turn_count)
            if entry is None:
                data, rate = samples[position]
                turns.append(self.turn(data, rate))
                position += 1
                continue
            discarded = entry if isinstance(entry, int) else entry.discarded
            resume = False if isinstance(entry, int) else bool(entry.resume)
            if position + discarded > len(samples):
                break
            turns.append(self.skip(samples[position:position + discarded], resume))
            position += discarded
        return turns

    def _wheel(self, turn):
        for index, lane in enumerate(self.lanes):
            for word in lane.turn(turn.data, turn.rate, turn.skip, turn.sync):
                self.collector.dump(index, word.slot, word.tap, word.epoch, word.i, word.q)
                self._serve()

    def _serve(self):
        c = self.collector
        while c.symbols:
            channel, soft0, soft1 = c.symbols.pop(0)
            decision, words = self.decoder.pair(channel, signed16(soft0), signed16(soft1))
            self.results.extend(words)
            c.decision(decision.channel, decision.sign0, decision.sign1)
        while c.acquisitions:
            channel, value = c.acquisitions.pop(0)
            done, word = self.sync.prompt(channel, value)
            if word is not None:
                self.results.append(word)
            if done is not None:
                c.acq_done(done.channel, done.phase)
        self.results.extend(c.results)
        c.results.clear()

    def take(self, kind=None):
        """Remove and return the result words made so far, of one kind if given."""
        if kind is None:
            words, self.results = self.results, []
            return words
        words = [w for w in self.results if w >> 124 == kind]
        self.results = [w for w in self.results if w >> 124 != kind]
        return words

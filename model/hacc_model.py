# ==================================================================
#  hacc_model.py  Function model of the histogram accumulator
# ==================================================================

from collections import namedtuple

import numpy as np

LINKS          = 4
SLOTS          = 8
BANKS          = 16
BANK_WORDS     = 128
CHANNELS       = 1024
BEATS          = 256
COUNT_MAX      = 65535
COUNTER_MAX    = 0xFFFFFFFF
CLOSE_DELAY    = 40
ID_VALUE       = 0x48414343

FREE, OPEN, CLOSING, CLOSED, READING = "FREE", "OPEN", "CLOSING", "CLOSED", "READING"
UNSYNCHRONIZED, SYNCHRONIZED, ENDED = "unsynchronized", "synchronized", "ended"

Hit    = namedtuple("Hit", "tag column row toa tot")
Marker = namedtuple("Marker", "tag end start")
Beat   = namedtuple("Beat", "tdata tlast tuser")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return min(max(value, low), high)


# ------------------------------------------------------------------
#  Link words
# ------------------------------------------------------------------

def hit_word(tag, column, toa, tot, row=0):
    return ((tag & 0xFF) << 55 | (column & 0x3FF) << 45 | (row & 0x1FF) << 36
            | (toa & 0xFFFF) << 20 | (tot & 0x3FF) << 10)


def marker_word(tag, start=False, end=False):
    return 1 << 63 | (tag & 0xFF) << 55 | int(end) << 54 | int(start) << 53


def decode(word):
    tag = word >> 55 & 0xFF
    if word >> 63:
        return Marker(tag, bool(word >> 54 & 1), bool(word >> 53 & 1))
    return Hit(tag, word >> 45 & 0x3FF, word >> 36 & 0x1FF,
               word >> 20 & 0xFFFF, word >> 10 & 0x3FF)


# ------------------------------------------------------------------
#  Correction lane arithmetic
# ------------------------------------------------------------------

def table_entry(table_word, column):
    entry = table_word >> (16 * (column & 3)) & 0xFFFF
    return signed(entry >> 8, 8), signed(entry, 8)


def walk(tot, walk_regs):
    segment, fraction = tot >> 5, tot & 0x1F
    offset = signed(walk_regs[segment], 16)
    slope = signed(walk_regs[segment] >> 16, 16)
    return offset + ((slope * fraction) >> 5)


def corrected_time(toa, tot, toff, walk_regs):
    # Range is -64637 to 130175, so the 20-bit result never wraps.
    return toa - walk(tot, walk_regs) - toff


def select_slot(t, tag, t_min, t_lo, t_hi, t_max):
    if t < t_min or t > t_max:
        return None
    if t < t_lo:
        return (tag - 1) & 0xFF
    if t <= t_hi:
        return tag
    return (tag + 1) & 0xFF


def raw_channel(column, coff):
    return column + coff


def is_zero_loss(craw, zl_lo, zl_hi):
    return zl_lo <= craw <= zl_hi


def drift_round(drift):
    return (drift + 8) >> 4


def histogram_channel(craw, drift):
    return craw - drift_round(drift)


def bank_address(slot, channel):
    return channel >> 2 & 0xF, (slot & 7) << 4 | channel >> 6, channel & 3


# ------------------------------------------------------------------
#  Histogram banks
# ------------------------------------------------------------------

class Histogram:

    def __init__(self):
        self.counts = np.zeros((BANKS, BANK_WORDS, 4), dtype=np.int64)

    def add(self, slot, channel, increment=1):
        bank, word, lane = bank_address(slot, channel)
        self.counts[bank, word, lane] = min(COUNT_MAX, self.counts[bank, word, lane] + increment)

    def count(self, slot, channel):
        bank, word, lane = bank_address(slot, channel)
        return int(self.counts[bank, word, lane])

    def is_clear(self, entry):
        return not self.counts[:, entry << 4:(entry + 1) << 4, :].any()

    def read_slot(self, entry):
        beats = []
        for k in range(BEATS):
            bank, word = k & 0xF, entry << 4 | k >> 4
            lanes = self.counts[bank, word]
            tdata = sum(int(lanes[j]) << (16 * j) for j in range(4))
            beats.append(Beat(tdata, k == BEATS - 1, entry))
            self.counts[bank, word] = 0
        return beats


def beat_counts(tdata):
    return [tdata >> (16 * j) & 0xFFFF for j in range(4)]


# ------------------------------------------------------------------
#  Drift tracker
# ------------------------------------------------------------------

class DriftTracker:

    def __init__(self):
        self.drift = 0
        self.frame_sum = 0
        self.frame_count = 0

    def add_hit(self, craw, zl_lo):
        self.frame_sum += craw - zl_lo
        self.frame_count += 1

    def end_frame(self, zl_lo, zl_ref, drift_min, shift):
        count = self.frame_count
        if count >= drift_min and count > 0:
            centroid = 16 * zl_lo + (16 * self.frame_sum) // count
            error = centroid - zl_ref
            self.drift = saturate(self.drift + ((error - self.drift) >> shift), 16)
        self.frame_sum = 0
        self.frame_count = 0


# ------------------------------------------------------------------
#  Block
# ------------------------------------------------------------------

class Hacc:
    """Transaction model. A marker is delivered at the crossbar in the
    step it is taken, and close timers advance only through tick()."""

    def __init__(self):
        self.tables = [[0] * 256 for _ in range(LINKS)]
        self.histogram = Histogram()
        self.tracker = DriftTracker()
        self.core_reset()

    def core_reset(self):
        self.track, self.shift = 0, 0
        self.drift_set = 0
        self.zl_lo, self.zl_hi, self.zl_ref, self.drift_min = 0, 0, 0, 0
        self.t_min, self.t_lo, self.t_hi, self.t_max = 0, 0, 0, signed(0x7FFFF, 20)
        self.walk_regs = [0] * 32
        self.staging = 0
        self.counters = dict.fromkeys(("time", "channel", "slot", "word", "hits"), 0)
        self.tracker.__init__()
        self.histogram.counts[:] = 0

        self.link_state = [UNSYNCHRONIZED] * LINKS
        self.position = [0] * LINKS
        self.lane_drift = [0] * LINKS
        self.base = None
        self.ring = [[FREE, 0, 0] for _ in range(SLOTS)]
        self.timers = []
        self.closed = []

    # registers

    def reg_write(self, address, data):
        data &= 0xFFFFFFFF
        if address == 0x0001:
            self.track, self.shift = data & 1, data >> 4 & 7
        elif address == 0x0003:
            self.drift_set = signed(data, 16)
        elif address == 0x0005:
            self.zl_lo, self.zl_hi = data & 0x3FF, data >> 16 & 0x3FF
        elif address == 0x0006:
            self.zl_ref = data & 0x3FFF
        elif address == 0x0007:
            self.drift_min = data & 0xFFFF
        elif 0x0008 <= address <= 0x000B:
            value = signed(data, 20)
            names = ("t_min", "t_lo", "t_hi", "t_max")
            setattr(self, names[address - 0x0008], value)
        elif 0x0010 <= address <= 0x0014:
            self.counters[tuple(self.counters)[address - 0x0010]] = 0
        elif 0x0020 <= address < 0x0040:
            self.walk_regs[address - 0x0020] = data
        elif address == 0x0100:
            self.staging = self.staging & ~0xFFFFFFFF | data
        elif address == 0x0101:
            self.staging = self.staging & 0xFFFFFFFF | data << 32
        elif address == 0x0102:
            word, lane, operation = data & 0xFF, data >> 8 & 3, data >> 12 & 3
            if operation == 0:
                self.tables[lane][word] = self.staging
            elif operation == 1:
                self.staging = self.tables[lane][word]
            elif operation == 2:
                self.tables[lane] = [self.staging] * 256

    def reg_read(self, address):
        if address == 0x0000:
            return ID_VALUE
        if address == 0x0001:
            return self.track | self.shift << 4
        if address == 0x0002:
            synchronized = sum(1 << i for i in range(LINKS) if self.link_state[i] == SYNCHRONIZED)
            ended = sum(1 << i for i in range(LINKS) if self.link_state[i] == ENDED)
            return 1 | int(self.is_idle()) << 1 | int(self.base is not None) << 2 | synchronized << 4 | ended << 8
        if address == 0x0003:
            return self.drift_set & 0xFFFF
        if address == 0x0004:
            return self.tracker.drift & 0xFFFF
        if address == 0x0005:
            return self.zl_lo | self.zl_hi << 16
        if address == 0x0006:
            return self.zl_ref
        if address == 0x0007:
            return self.drift_min
        if 0x0008 <= address <= 0x000B:
            values = (self.t_min, self.t_lo, self.t_hi, self.t_max)
            return values[address - 0x0008] & 0xFFFFF
        if 0x0010 <= address <= 0x0014:
            return tuple(self.counters.values())[address - 0x0010]
        if 0x0018 <= address <= 0x001C:
            # Read and clear (release 1.1): events of later steps count again from zero
            name = tuple(self.counters)[address - 0x0018]
            value = self.counters[name]
            self.counters[name] = 0
            return value
        if 0x0020 <= address < 0x0040:
            return self.walk_regs[address - 0x0020]
        if address == 0x0100:
            return self.staging & 0xFFFFFFFF
        if address == 0x0101:
            return self.staging >> 32
        return 0

    def load_table_word(self, lane, word, value):
        self.reg_write(0x0100, value & 0xFFFFFFFF)
        self.reg_write(0x0101, value >> 32)
        self.reg_write(0x0102, word | lane << 8)

    def is_idle(self):
        return not self.timers

    def _count(self, name):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + 1)

    def current_drift(self):
        return self.tracker.drift if self.track else self.drift_set

    # ring

    def _entry(self, slot):
        return self.ring[slot & 7]

    def is_open(self, slot):
        state, tag, _ = self._entry(slot)
        return state in (OPEN, CLOSING) and tag == slot

    def _lowest(self):
        positions = [self.position[i] if self.link_state[i] == SYNCHRONIZED else self.base
                     for i in range(LINKS) if self.link_state[i] != ENDED]
        return min(positions) if positions else None

    def _must_hold(self, marker):
        # Positions are kept unwrapped so the comparison needs no modulo.
        for slot in range(marker, marker + 3):
            state, tag, _ = self._entry(slot)
            if state != FREE and not (state in (OPEN, CLOSING) and tag == slot & 0xFF):
                return True
        if self.base is None:
            return False
        lowest = self._lowest()
        return lowest is not None and marker > lowest + 1

    def _take(self, link, marker, end):
        for slot in range(marker, marker + 3):
            entry = self._entry(slot)
            if entry[0] == FREE:
                entry[:] = [OPEN, slot & 0xFF, slot]
        self.position[link] = marker
        self.link_state[link] = ENDED if end else SYNCHRONIZED
        self.lane_drift[link] = self.current_drift()
        self._close_ready()

    def _close(self, entry):
        entry[0] = CLOSING
        self.timers.append([CLOSE_DELAY, entry])
        self.tracker.end_frame(self.zl_lo, self.zl_ref, self.drift_min, self.shift)

    def _open_entries(self):
        return sorted((entry for entry in self.ring if entry[0] == OPEN), key=lambda entry: entry[2])

    def _close_ready(self):
        if all(state == ENDED for state in self.link_state):
            for entry in self._open_entries():
                self._close(entry)
            self.link_state = [UNSYNCHRONIZED] * LINKS
            self.base = None
            return
        for entry in self._open_entries():
            delivered = all(self.link_state[i] == ENDED
                            or (self.link_state[i] == SYNCHRONIZED and self.position[i] >= entry[2] + 1)
                            for i in range(LINKS))
            if not delivered:
                break
            self._close(entry)

    def tick(self, cycles=1):
        for timer in self.timers:
            timer[0] -= cycles
        for timer in [timer for timer in self.timers if timer[0] <= 0]:
            timer[1][0] = CLOSED
            self.closed.append(timer[1])
            self.timers.remove(timer)

    def read_slot(self):
        if not self.closed:
            return None
        entry = self.closed.pop(0)
        entry[0] = READING
        beats = self.histogram.read_slot(entry[2] & 7)
        entry[0] = FREE
        return beats

    # link words

    def offer(self, link, word):
        """Returns taken, held, discarded or the outcome of a hit."""
        item = decode(word)
        state = self.link_state[link]

        if state == ENDED:
            return "held"

        if state == UNSYNCHRONIZED:
            if not (isinstance(item, Marker) and item.start):
                self._count("word")
                return "discarded"
            if self.base is None:
                if self._must_hold(item.tag):
                    return "held"
                self.base = item.tag
                self._take(link, item.tag, item.end)
                return "taken"
            if item.tag != self.base & 0xFF:
                self._count("word")
                return "discarded"
            self._take(link, self.base, item.end)
            return "taken"

        if isinstance(item, Marker):
            marker = self.position[link] + 1
            if item.start or item.tag != marker & 0xFF:
                self._count("word")
                return "discarded"
            if self._must_hold(marker):
                return "held"
            self._take(link, marker, item.end)
            return "taken"

        return self._lane(link, item)

    def _lane(self, link, hit):
        toff, coff = table_entry(self.tables[link][hit.column >> 2], hit.column)
        t = corrected_time(hit.toa, hit.tot, toff, self.walk_regs)
        slot = select_slot(t, hit.tag, self.t_min, self.t_lo, self.t_hi, self.t_max)
        if slot is None:
            self._count("time")
            return "time"

        craw = raw_channel(hit.column, coff)
        channel = histogram_channel(craw, self.lane_drift[link])
        if not 0 <= channel < CHANNELS:
            self._count("channel")
            return "channel"

        if not self.is_open(slot):
            self._count("slot")
            return "slot"

        self.histogram.add(slot, channel)
        self._count("hits")
        if is_zero_loss(craw, self.zl_lo, self.zl_hi):
            self.tracker.add_hit(craw, self.zl_lo)
        return "hit"

    # streams

    def run(self, streams, limit=100000):
        """Offers the link streams one word a link per step, retrying held
        words, and reads out every slot that closes. Returns the slots
        read as (entry, beats) in readout order."""
        streams = [list(stream) for stream in streams]
        heads = [0] * LINKS
        readout = []
        for _ in range(limit):
            busy = False
            for link in range(LINKS):
                if heads[link] < len(streams[link]):
                    busy = True
                    if self.offer(link, streams[link][heads[link]]) != "held":
                        heads[link] += 1
            self.tick()
            while self.closed:
                entry = self.closed[0][2] & 7
                readout.append((entry, self.read_slot()))
            if not busy and not self.timers:
                return readout
        raise RuntimeError("link streams did not complete")

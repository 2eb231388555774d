#!/usr/bin/env python3
# ==================================================================
#  test_model.py  Directed self-test of the function model
# ==================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hacc_cycle
import hacc_model as hm


def walk_register(offset, slope):
    return (slope & 0xFFFF) << 16 | offset & 0xFFFF


def block(t_min=-1000, t_lo=-100, t_hi=100, t_max=1000):
    model = hm.Hacc()
    for address, value in zip(range(0x0008, 0x000C), (t_min, t_lo, t_hi, t_max)):
        model.reg_write(address, value & 0xFFFFF)
    return model


def scan(hits_by_link, start=10, markers=1):
    """Start marker, hits tagged start+1, then markers up to an end marker."""
    streams = []
    for hits in hits_by_link:
        stream = [hm.marker_word(start, start=True)] + list(hits)
        for step in range(1, markers + 1):
            stream.append(hm.marker_word(start + step, end=step == markers))
        streams.append(stream)
    return streams


def slot_counts(readout):
    return {entry: [count for beat in beats for count in hm.beat_counts(beat.tdata)]
            for entry, beats in readout}


class Words(unittest.TestCase):

    def test_hit_fields(self):
        word = hm.hit_word(tag=0xA5, column=0x3FF, toa=0xBEEF, tot=0x155, row=0x1AB)
        self.assertEqual(word >> 63, 0)
        self.assertEqual(word >> 55 & 0xFF, 0xA5)
        self.assertEqual(word >> 45 & 0x3FF, 0x3FF)
        self.assertEqual(word >> 36 & 0x1FF, 0x1AB)
        self.assertEqual(word >> 20 & 0xFFFF, 0xBEEF)
        self.assertEqual(word >> 10 & 0x3FF, 0x155)
        self.assertEqual(word & 0x3FF, 0)
        self.assertEqual(hm.decode(word), hm.Hit(0xA5, 0x3FF, 0x1AB, 0xBEEF, 0x155))

    def test_marker_fields(self):
        self.assertEqual(hm.marker_word(0x12, start=True), 1 << 63 | 0x12 << 55 | 1 << 53)
        self.assertEqual(hm.marker_word(0x12, end=True), 1 << 63 | 0x12 << 55 | 1 << 54)
        self.assertEqual(hm.decode(hm.marker_word(7, start=True, end=True)), hm.Marker(7, True, True))
        self.assertEqual(hm.decode(hm.marker_word(7) | 0x1FFFFF), hm.Marker(7, False, False))


class Lane(unittest.TestCase):

    def test_table_entry(self):
        word = 0x80FF_7F01_0280_FE7F
        self.assertEqual(hm.table_entry(word, 4), (-2, 127))
        self.assertEqual(hm.table_entry(word, 5), (2, -128))
        self.assertEqual(hm.table_entry(word, 6), (127, 1))
        self.assertEqual(hm.table_entry(word, 7), (-128, -1))

    def test_walk_segment_edges(self):
        regs = [0] * 32
        regs[0] = walk_register(100, 64)
        regs[1] = walk_register(-50, -3)
        regs[31] = walk_register(-32768, -32768)
        self.assertEqual(hm.walk(0, regs), 100)
        self.assertEqual(hm.walk(31, regs), 100 + 62)
        self.assertEqual(hm.walk(32, regs), -50)
        self.assertEqual(hm.walk(33, regs), -51)
        self.assertEqual(hm.walk(63, regs), -50 + (-93 >> 5))
        self.assertEqual(hm.walk(63, regs), -53)
        self.assertEqual(hm.walk(1023, regs), -32768 - 31744)

    def test_corrected_time(self):
        regs = [walk_register(20, 0)] * 32
        self.assertEqual(hm.corrected_time(1000, 500, -5, regs), 985)
        self.assertEqual(hm.corrected_time(0, 0, 127, regs), -147)

    def test_slot_at_window_edges(self):
        windows = (-1000, -100, 100, 1000)
        cases = {-1001: None, -1000: 9, -101: 9, -100: 10, 100: 10, 101: 11, 1000: 11, 1001: None}
        for t, slot in cases.items():
            self.assertEqual(hm.select_slot(t, 10, *windows), slot, t)
        self.assertEqual(hm.select_slot(-500, 0, *windows), 255)
        self.assertEqual(hm.select_slot(500, 255, *windows), 0)

    def test_channel_drop_after_drift(self):
        # craw 5: drift 87 rounds to 5 (channel 0), drift 88 to 6 (channel -1)
        # craw 1020: drift -56 rounds to -3 (channel 1023), drift -57 to -4
        cases = ((5, 87, "hit"), (5, 88, "channel"), (1020, -56, "hit"), (1020, -57, "channel"))
        for column, drift, outcome in cases:
            model = block()
            model.reg_write(0x0003, drift & 0xFFFF)
            model.offer(0, hm.marker_word(10, start=True))
            self.assertEqual(model.offer(0, hm.hit_word(11, column, 0, 0)), outcome, (column, drift))
            self.assertEqual(model.reg_read(0x0011), int(outcome == "channel"))
            self.assertEqual(model.reg_read(0x0014), int(outcome == "hit"))

    def test_drop_order_and_counters(self):
        model = block()
        model.reg_write(0x0003, 0x8000)
        model.offer(0, hm.marker_word(10, start=True))
        self.assertEqual(model.offer(0, hm.hit_word(11, 0, 5000, 0)), "time")
        self.assertEqual(model.offer(0, hm.hit_word(11, 0, 0, 0)), "channel")
        model.reg_write(0x0003, 0)
        self.assertEqual(model.offer(0, hm.hit_word(11, 0, 0, 0)), "channel")
        model.offer(0, hm.marker_word(11))
        self.assertEqual(model.offer(0, hm.hit_word(12, 0, 0, 0)), "hit")
        self.assertEqual(model.offer(0, hm.hit_word(50, 0, 0, 0)), "slot")
        self.assertEqual([model.reg_read(address) for address in range(0x10, 0x15)], [1, 2, 1, 0, 1])
        model.reg_write(0x0011, 0)
        self.assertEqual(model.reg_read(0x0011), 0)

    def test_read_and_clear_aliases(self):
        model = block()
        model.reg_write(0x0003, 0x8000)
        model.offer(0, hm.marker_word(10, start=True))
        for _ in range(3):
            model.offer(0, hm.hit_word(11, 0, 0, 0))
        model.reg_write(0x0019, 0)
        self.assertEqual(model.reg_read(0x0011), 3)
        self.assertEqual(model.reg_read(0x0019), 3)
        self.assertEqual(model.reg_read(0x0011), 0)
        model.offer(0, hm.hit_word(11, 0, 0, 0))
        self.assertEqual(model.reg_read(0x0019) + model.reg_read(0x0011), 1)
        self.assertEqual(model.reg_read(0x0018), 0)


class Histogram(unittest.TestCase):

    def test_merge_two_hits(self):
        model = block()
        readout = model.run(scan([[hm.hit_word(11, 300, 0, 0)]] * 2 + [[]] * 2))
        counts = slot_counts(readout)
        self.assertEqual(counts[11 & 7][300], 2)
        self.assertEqual(sum(sum(values) for values in counts.values()), 2)

    def test_saturation(self):
        histogram = hm.Histogram()
        histogram.add(3, 77, 65534)
        histogram.add(3, 77, 3)
        self.assertEqual(histogram.count(3, 77), 65535)
        histogram.add(3, 77)
        self.assertEqual(histogram.count(3, 77), 65535)

    def test_beat_order(self):
        histogram = hm.Histogram()
        for channel in (0, 5, 63, 64, 1023):
            histogram.add(6, channel, channel + 1)
        beats = histogram.read_slot(6)
        self.assertEqual(len(beats), 256)
        self.assertEqual([beat.tlast for beat in beats].index(True), 255)
        self.assertEqual(sum(beat.tlast for beat in beats), 1)
        self.assertTrue(all(beat.tuser == 6 for beat in beats))
        self.assertEqual(hm.beat_counts(beats[0].tdata), [1, 0, 0, 0])
        self.assertEqual(hm.beat_counts(beats[1].tdata), [0, 6, 0, 0])
        self.assertEqual(hm.beat_counts(beats[15].tdata), [0, 0, 0, 64])
        self.assertEqual(hm.beat_counts(beats[16].tdata), [65, 0, 0, 0])
        self.assertEqual(hm.beat_counts(beats[255].tdata), [0, 0, 0, 1024])
        self.assertEqual(hm.bank_address(6, 64), (0, 0x61, 0))
        self.assertTrue(histogram.is_clear(6))


class Ring(unittest.TestCase):

    def test_link_two_markers_ahead_held(self):
        model = block()
        for link in range(4):
            self.assertEqual(model.offer(link, hm.marker_word(20, start=True)), "taken")
        self.assertEqual(model.offer(0, hm.marker_word(21)), "taken")
        self.assertEqual(model.offer(0, hm.marker_word(22)), "held")
        self.assertEqual(model.offer(1, hm.marker_word(21)), "taken")
        self.assertEqual(model.offer(2, hm.marker_word(21)), "taken")
        self.assertEqual(model.offer(0, hm.marker_word(22)), "held")
        self.assertEqual(model.offer(3, hm.marker_word(21)), "taken")
        self.assertEqual(model.ring[20 & 7][0], hm.CLOSING)
        self.assertEqual(model.offer(0, hm.marker_word(22)), "taken")
        self.assertEqual(model.offer(1, hm.marker_word(23)), "discarded")
        self.assertEqual(model.reg_read(0x0013), 1)

    def test_unsynchronized_link_counts_at_base(self):
        model = block()
        model.offer(0, hm.marker_word(40, start=True))
        self.assertEqual(model.offer(1, hm.hit_word(41, 0, 0, 0)), "discarded")
        self.assertEqual(model.offer(0, hm.marker_word(41)), "taken")
        self.assertEqual(model.offer(0, hm.marker_word(42)), "held")
        self.assertEqual(model.offer(1, hm.marker_word(39, start=True)), "discarded")
        self.assertEqual(model.offer(1, hm.marker_word(40, start=True)), "taken")
        self.assertEqual(model.reg_read(0x0002) >> 4 & 0xF, 0b0011)

    def test_end_of_scan_closes_every_open_slot(self):
        model = block()
        hits = [[hm.hit_word(11, 8 * link, 0, 0)] for link in range(4)]
        readout = model.run(scan(hits, start=10, markers=2))
        self.assertEqual([entry for entry, _ in readout], [2, 3, 4, 5, 6])
        self.assertTrue(all(state == hm.FREE for state, _, _ in model.ring))
        self.assertEqual(model.reg_read(0x0002) >> 2 & 1, 0)
        counts = slot_counts(readout)
        self.assertEqual([counts[3][8 * link] for link in range(4)], [1, 1, 1, 1])

    def test_close_waits_for_delay(self):
        model = block()
        for link in range(4):
            model.offer(link, hm.marker_word(0, start=True))
        for link in range(4):
            model.offer(link, hm.marker_word(1))
        model.tick(hm.CLOSE_DELAY - 1)
        self.assertEqual(model.ring[0][0], hm.CLOSING)
        model.tick()
        self.assertEqual(model.ring[0][0], hm.CLOSED)


class Drift(unittest.TestCase):

    def settle(self, shift, displacement, frames=12):
        model = block()
        model.reg_write(0x0001, 1 | shift << 4)
        model.reg_write(0x0005, 480 | 560 << 16)
        model.reg_write(0x0006, 16 * 512)
        model.reg_write(0x0007, 4)
        peak = 512 + displacement
        hits = [[hm.hit_word(tag, peak + offset, 0, 0) for offset in (-1, 0, 0, 1)]
                for tag in range(11, 11 + frames)]
        streams = []
        for link in range(4):
            stream = [hm.marker_word(10, start=True)]
            for step, frame in enumerate(hits):
                stream += frame + [hm.marker_word(11 + step)]
            streams.append(stream)
        for link in range(4):
            model.offer(link, streams[link][0])
        for index in range(1, len(streams[0])):
            for link in range(4):
                self.assertNotEqual(model.offer(link, streams[link][index]), "held")
            model.tick(hm.CLOSE_DELAY)
            while model.closed:
                model.read_slot()
        return model

    def test_settles_shift_0(self):
        model = self.settle(0, 7)
        self.assertEqual(hm.signed(model.reg_read(0x0004), 16), 16 * 7)
        self.assertEqual(hm.drift_round(model.lane_drift[0]), 7)

    def test_settles_shift_2(self):
        model = self.settle(2, -6, frames=40)
        drift = hm.signed(model.reg_read(0x0004), 16)
        self.assertEqual(drift, -16 * 6)
        self.assertEqual(hm.drift_round(model.lane_drift[0]), -6)
        model = self.settle(2, 6, frames=40)
        drift = hm.signed(model.reg_read(0x0004), 16)
        self.assertTrue(16 * 6 - 3 <= drift <= 16 * 6, drift)
        self.assertEqual(hm.drift_round(drift), 6)

    def test_small_frame_ignored(self):
        tracker = hm.DriftTracker()
        tracker.add_hit(600, 500)
        tracker.end_frame(500, 16 * 500, 2, 0)
        self.assertEqual(tracker.drift, 0)
        tracker.end_frame(500, 16 * 500, 0, 0)
        self.assertEqual(tracker.drift, 0)

    def test_filter_rounds_down(self):
        tracker = hm.DriftTracker()
        tracker.add_hit(500, 500)
        tracker.end_frame(500, 16 * 500 + 1, 0, 2)
        self.assertEqual(tracker.drift, -1)
        tracker.add_hit(500, 500)
        tracker.end_frame(500, 16 * 500 - 3, 0, 2)
        self.assertEqual(tracker.drift, 0)


class Throughput(unittest.TestCase):

    def test_slots_close_during_readout(self):
        model = hacc_cycle.CycleModel(2, list(range(512, 520)), readout=True)
        rate = model.slot_throughput(0, 6000)
        self.assertGreaterEqual(model.slots_closed, 15)
        self.assertGreater(model.readout_share, 0.5)
        self.assertTrue(1.0 < rate < 4.0, rate)


if __name__ == "__main__":
    unittest.main(verbosity=1)

#!/usr/bin/env python3
"""Hand-worked checks of the reference model."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import harrier_model

ALL = (1 << 12) - 1
MASK128 = harrier_model.MASK128


def pack_row(layer1, layer2, layer3, fields1, fields2):
    word_a = layer1[0] | layer1[1] << 128
    word_b = layer1[2] | layer1[3] << 128
    word_c = layer2[0] | layer2[1] << 64 | layer3 << 128
    for m, field in enumerate(fields1):
        word_c |= field << (160 + 9 * m)
    for m, field in enumerate(fields2):
        word_c |= field << (196 + 9 * m)
    return word_a, word_b, word_c


def hand_set(threshold1=126, field2=33):
    """Layer 1 all zeros, layer 2 all ones, layer-3 neuron k with 2k ones."""
    words = [0] * 48
    for row in range(16):
        a, b, c = pack_row([0] * 4, [harrier_model.MASK64] * 2, (1 << (2 * row)) - 1, [threshold1] * 4, [field2] * 2)
        words[row], words[16 + row], words[32 + row] = a, b, c
    return words


def hits_to_beats(hits):
    beats = [0] * 8
    for station, column in hits:
        beats[2 * station + column // 64] |= 1 << (column % 64)
    return beats


class Pins:
    """Pin cycles for small cases: reset in cycles 0 to 7, then free."""

    def __init__(self, cycles):
        self.rows = [[1, 0, 0, 0] for _ in range(cycles)]
        self.reset(0, 8)

    def reset(self, first, count):
        for row in self.rows[first:first + count]:
            row[0] = 0

    def crossing(self, start, sectors=ALL):
        for cycle in range(start, min(start + 8, len(self.rows))):
            self.rows[cycle][1] |= sectors
        self.rows[start][2] |= sectors

    def cadence(self, first, gap, sectors=ALL):
        """Crossings from cycle first, the first gap given, then alternating."""
        starts = []
        start = first
        while start < len(self.rows):
            starts.append(start)
            self.crossing(start, sectors)
            start += gap
            gap = 53 - gap
        return starts

    def beat(self, cycle, data, sector=0, first=0):
        row = self.rows[cycle]
        row[1] |= 1 << sector
        row[2] |= first << sector
        row[3] |= data << (64 * sector)

    def packet(self, cycle, beats):
        for beat in beats:
            if beat is not None:
                self.beat(cycle, beat)
            cycle += 1

    def stimulus(self):
        return [tuple(row) for row in self.rows]


def header_row(memory, row):
    return harrier_model.TAG_ROW << 60 | memory << 56 | row << 48


def header_swap(weight_set):
    return harrier_model.TAG_SWAP << 60 | weight_set << 48


def header_number(number):
    return harrier_model.TAG_NUMBER << 60 | number


def fields(data):
    return {
        "number": data >> 72 & 0xFFF,
        "valid": data >> 84 & 1,
        "set": data >> 85 & 1,
        "swap": data >> 86 & 1,
        "config": data >> 87 & 1,
        "align": data >> 88 & 0xFFF,
        "candidates": [data >> (18 * k) & 0x3FFFF for k in range(4)],
    }


class ZoneTest(unittest.TestCase):

    def test_zone_starts(self):
        self.assertEqual(harrier_model.zone_starts(3), [0, 48, 96])
        self.assertEqual(harrier_model.zone_starts(4), [0, 32, 64, 96])
        self.assertEqual(harrier_model.zone_starts(5), [0, 24, 48, 72, 96])
        self.assertEqual(harrier_model.zone_starts(6), [0, 16, 40, 56, 80, 96])
        for zones in (2, 7):
            with self.assertRaises(ValueError):
                harrier_model.zone_starts(zones)

    def test_bit_numbering(self):
        # Station 2 column 40 is zone 1's bit 64 + 8, station 3 column 100 is zone 3's bit 96 + 4.
        beats = hits_to_beats([(2, 40), (3, 100)])
        self.assertEqual(beats[4], 1 << 40)
        self.assertEqual(beats[7], 1 << 36)
        inputs = harrier_model.zone_inputs(beats, harrier_model.zone_starts(4))
        self.assertEqual(inputs, [0, 1 << 72, 0, 1 << 100])

    def test_busy(self):
        starts = harrier_model.zone_starts(4)
        one_station = harrier_model.zone_inputs(hits_to_beats([(1, 3), (1, 30)]), starts)[0]
        two_stations = harrier_model.zone_inputs(hits_to_beats([(1, 3), (3, 30)]), starts)[0]
        self.assertFalse(harrier_model.zone_busy(one_station))
        self.assertTrue(harrier_model.zone_busy(two_stations))

    def test_overlap(self):
        # Column 30 lies in zones 0 and 1 of five (columns 0 to 31 and 24 to 55).
        inputs = harrier_model.zone_inputs(hits_to_beats([(0, 30), (2, 30)]), harrier_model.zone_starts(5))
        self.assertEqual([harrier_model.zone_busy(bits) for bits in inputs], [True, True, False, False, False])


class NetworkTest(unittest.TestCase):

    def test_popcount_and_threshold(self):
        zone = 1 << 0 | 1 << 1 | 1 << 3
        self.assertEqual(harrier_model.matches(zone, 0, MASK128), 125)
        self.assertEqual(harrier_model.threshold_layer(zone, [(0, 125, 0)], MASK128), 1)
        self.assertEqual(harrier_model.threshold_layer(zone, [(0, 126, 0)], MASK128), 0)
        self.assertEqual(harrier_model.threshold_layer(zone, [(0, 125, 1)], MASK128), 0)
        self.assertEqual(harrier_model.threshold_layer(zone, [(0, 0, 0)], MASK128), 1)

        # T above 128 holds the neuron at I even for a full match.
        self.assertEqual(harrier_model.threshold_layer(zone, [(zone, 129, 0), (zone, 129, 1)], MASK128), 0b10)
        self.assertEqual(harrier_model.threshold_layer(zone, [(zone, 128, 0)], MASK128), 1)

    def test_hand_network(self):
        starts = harrier_model.zone_starts(4)
        weight_set = harrier_model.WeightSet(tuple(hand_set()))

        # Two hits give count 126, so a and b are all ones and c_k = 2k.
        two = hits_to_beats([(0, 3), (2, 7)])
        bits = harrier_model.zone_inputs(two, starts)[0]
        self.assertEqual(bits, 1 << 3 | 1 << 71)
        self.assertEqual(harrier_model.zone_counts(bits, weight_set), [2 * k for k in range(16)])
        self.assertEqual(harrier_model.tile_candidates(two, starts, weight_set), [(15, 30, 0)])

        # A third hit gives 125, so a and b are all zeros, c_k = 32 - 2k and class 0 wins.
        three = hits_to_beats([(0, 3), (2, 7), (1, 20)])
        bits = harrier_model.zone_inputs(three, starts)[0]
        self.assertEqual(harrier_model.classify(harrier_model.zone_counts(bits, weight_set)), (0, 32))
        self.assertEqual(harrier_model.tile_candidates(three, starts, weight_set), [])

        # Layer 2 at T = 65 with I set is one whatever a is.
        constant = harrier_model.WeightSet(tuple(hand_set(field2=1 << 8 | 65)))
        self.assertEqual(harrier_model.tile_candidates(three, starts, constant), [(15, 30, 0)])

    def test_layer_fields(self):
        words = [0] * 48
        a, b, c = pack_row([11, 12, 13, 14], [21, 22], 31, [0x101, 0x02, 0x103, 0x04], [0x105, 0x06])
        words[5], words[21], words[37] = a, b, c
        weight_set = harrier_model.WeightSet(tuple(words))
        self.assertEqual(weight_set.layer1[20:24], [(11, 1, 1), (12, 2, 0), (13, 3, 1), (14, 4, 0)])
        self.assertEqual(weight_set.layer2[10:12], [(21, 5, 1), (22, 6, 0)])
        self.assertEqual(weight_set.layer3[5], 31)

    def test_against_bitwise(self):
        # Second formulation, one bit at a time from the table of the interface
        rng = random.Random(7)
        words = [rng.getrandbits(256) for _ in range(48)]
        weight_set = harrier_model.WeightSet(tuple(words))
        starts = harrier_model.zone_starts(6)
        for _ in range(20):
            beats = [rng.getrandbits(64) & rng.getrandbits(64) & rng.getrandbits(64) for _ in range(8)]
            for zone, start in enumerate(starts):
                column_bits = [[beats[2 * station + (start + i) // 64] >> ((start + i) % 64) & 1
                                for i in range(32)] for station in range(4)]
                x = [column_bits[i // 32][i % 32] for i in range(128)]
                a = []
                for j in range(64):
                    word = words[j // 4] if j % 4 < 2 else words[16 + j // 4]
                    weights = word >> (128 * (j % 2)) & MASK128
                    count = sum(x[i] == (weights >> i & 1) for i in range(128))
                    field = words[32 + j // 4] >> (160 + 9 * (j % 4)) & 0x1FF
                    a.append(int(count >= field & 0xFF) ^ field >> 8)
                b = []
                for j in range(32):
                    word = words[32 + j // 2]
                    count = sum(a[i] == (word >> (64 * (j % 2) + i) & 1) for i in range(64))
                    field = word >> (196 + 9 * (j % 2)) & 0x1FF
                    b.append(int(count >= field & 0xFF) ^ field >> 8)
                counts = [sum(b[i] == (words[32 + k] >> (128 + i) & 1) for i in range(32)) for k in range(16)]
                bits = harrier_model.zone_inputs(beats, starts)[zone]
                self.assertEqual(harrier_model.zone_counts(bits, weight_set), counts)

    def test_argmax_ties(self):
        self.assertEqual(harrier_model.classify([3, 9, 9, 1] + [0] * 12), (1, 9))
        self.assertEqual(harrier_model.classify([5] * 16), (0, 5))
        self.assertEqual(harrier_model.classify([4] + [0] * 14 + [4]), (0, 4))
        self.assertEqual(harrier_model.classify([0] * 15 + [1]), (15, 1))

    def test_arbiter_ties(self):
        results = [(3, 20), (5, 22), (7, 22), (0, 25), (None, 0)]
        self.assertEqual(harrier_model.arbitrate(results), [(5, 22, 1), (7, 22, 2)])
        self.assertEqual(harrier_model.arbitrate([(2, 21), (None, 0), (4, 21), (6, 21)]), [(2, 21, 0), (4, 21, 2)])
        self.assertEqual(harrier_model.arbitrate([(0, 30), (None, 0)]), [])

    def test_sorter_ties(self):
        self.assertEqual(harrier_model.candidate_field(9, 25, 7, 2), 0x13B33)
        sectors = [[] for _ in range(12)]
        sectors[4] = [(1, 20, 0)]
        sectors[2] = [(3, 20, 1), (6, 20, 3)]
        sectors[7] = [(9, 25, 2), (2, 20, 0)]
        expected = [harrier_model.candidate_field(9, 25, 7, 2), harrier_model.candidate_field(3, 20, 2, 1),
                    harrier_model.candidate_field(6, 20, 2, 3), harrier_model.candidate_field(1, 20, 4, 0)]
        self.assertEqual(harrier_model.rank(sectors), expected)
        sectors = [[] for _ in range(12)]
        sectors[11] = [(4, 10, 5)]
        self.assertEqual(harrier_model.rank(sectors), [harrier_model.candidate_field(4, 10, 11, 5), 0, 0, 0])


class TimerTest(unittest.TestCase):

    def slot_starts(self, pins):
        beats, _ = harrier_model.simulate(pins.stimulus())
        for data, _ in beats:
            self.assertEqual(fields(data)["align"], 0)
        return [last - 7 for _, last in beats]

    def test_gap_26(self):
        pins = Pins(300)
        pins.cadence(12, 26)
        self.assertEqual(self.slot_starts(pins)[:4], [65, 91, 118, 144])

    def test_gap_27_and_arming(self):
        # The flag in cycle 11 comes 3 cycles after reset ends and is ignored.
        pins = Pins(300)
        pins.cadence(11, 26)
        self.assertEqual(self.slot_starts(pins)[:4], [90, 117, 143, 170])

    def test_bad_gaps(self):
        # The flag after the bad gap is the new reference, the next one locks,
        # and the first slot follows the locking slot.
        for gap, second, first_slot in ((25, 26, 96), (28, 27, 99)):
            pins = Pins(300)
            pins.crossing(18)
            pins.cadence(18 + gap, second)
            self.assertEqual(self.slot_starts(pins)[0], first_slot)

    def test_lone_reference(self):
        # A reference flag with no flag in the next 27 cycles is dropped.
        pins = Pins(300)
        pins.crossing(15)
        pins.cadence(60, 27)
        self.assertEqual(self.slot_starts(pins)[0], 113)

    def test_short_reset(self):
        pins = Pins(100)
        pins.rows[2][0] = 1
        with self.assertRaises(harrier_model.StimulusError):
            harrier_model.simulate(pins.stimulus())
        with self.assertRaises(harrier_model.StimulusError):
            harrier_model.simulate([(1, 0, 0, 0)] * 10)


class PacketTest(unittest.TestCase):
    """Flags from cycle 12 lock the timer in 38, slots start in 65, 91, 118, ... and slot 1's window is cycles 99 to 117."""

    WINDOW = 99

    def run_pins(self, pins, memory=None):
        beats, model = harrier_model.simulate(pins.stimulus(), memory=memory)
        return [fields(data) for data, _ in beats], model

    def base(self):
        pins = Pins(360)
        pins.cadence(12, 26)
        return pins

    def assert_error_in_slot_1(self, beats):
        self.assertEqual([beat["config"] for beat in beats[:3]], [0, 1, 1])

    def test_number_load(self):
        pins = self.base()
        pins.packet(self.WINDOW, [None, header_number(3563), None])
        beats, _ = self.run_pins(pins)
        self.assertEqual([beat["number"] for beat in beats[:5]], [0, 1, 3563, 0, 1])
        self.assertEqual(max(beat["config"] for beat in beats), 0)

    def test_unknown_tag(self):
        pins = self.base()
        pins.packet(self.WINDOW, [4 << 60, header_number(50)])
        beats, _ = self.run_pins(pins)
        self.assert_error_in_slot_1(beats)
        self.assertEqual(beats[2]["number"], 2)

    def test_zero_tag(self):
        pins = self.base()
        pins.packet(self.WINDOW, [0, header_number(50)])
        beats, _ = self.run_pins(pins)
        self.assert_error_in_slot_1(beats)
        self.assertEqual(beats[2]["number"], 2)

    def test_memory_3(self):
        # The four data beats look like unknown tags and must be skipped.
        pins = self.base()
        pins.packet(self.WINDOW, [header_row(3, 1)] + [5 << 60] * 4 + [header_number(60)])
        beats, model = self.run_pins(pins)
        self.assert_error_in_slot_1(beats)
        self.assertEqual(beats[2]["number"], 60)
        self.assertEqual(model.memory, [None] * 192)

    def test_second_row_write(self):
        pins = self.base()
        pins.packet(self.WINDOW, [header_row(0, 2), 1, 2, 3, 4, header_row(1, 2), 5, 6, 7, 8, header_number(61)])
        beats, model = self.run_pins(pins)
        self.assert_error_in_slot_1(beats)
        self.assertEqual(beats[2]["number"], 61)

        # Set 0 is active, so the first write lands in set 1 (address 16 + row).
        self.assertEqual(model.memory[18], 1 | 2 << 64 | 3 << 128 | 4 << 192)
        self.assertEqual(model.memory[64 + 18], None)

    def test_number_too_large(self):
        pins = self.base()
        pins.packet(self.WINDOW, [header_number(3564)])
        beats, _ = self.run_pins(pins)
        self.assert_error_in_slot_1(beats)
        self.assertEqual(beats[2]["number"], 2)

    def test_cut_by_window_end(self):
        # Slot 1 ends in cycle 117; slot 2's window then holds a fresh header.
        pins = self.base()
        pins.packet(115, [header_row(0, 0), 1, 2])
        pins.packet(126, [header_number(70)])
        beats, model = self.run_pins(pins)
        self.assert_error_in_slot_1(beats)
        self.assertEqual(beats[3]["number"], 70)
        self.assertEqual(model.memory[16], None)

    def test_cut_by_flag(self):
        pins = self.base()
        pins.packet(self.WINDOW, [header_row(0, 0), 1, 2])
        pins.beat(102, 0, first=1)
        pins.packet(103, [3, 4, header_number(80)])
        beats, _ = self.run_pins(pins)
        self.assert_error_in_slot_1(beats)
        self.assertEqual([beat["align"] for beat in beats[:3]], [0, 1, 1])
        self.assertEqual(beats[2]["number"], 2)

    def test_ignored_windows(self):
        # Sector 0 misses slot 1's flag, so its window is ignored. The
        # windows of the reference and locking crossings come before the first slot.
        pins = Pins(360)
        pins.cadence(12, 26)
        pins.rows[91][2] &= ~1
        pins.packet(20, [4 << 60])
        pins.packet(46, [4 << 60])
        pins.packet(self.WINDOW, [4 << 60])
        beats, _ = self.run_pins(pins)
        self.assertEqual([beat["config"] for beat in beats], [0] * len(beats))
        self.assertEqual([beat["align"] for beat in beats[:3]], [0, 1, 1])


class SwapTest(unittest.TestCase):

    def memory(self):
        words = hand_set()
        memory = [None] * 192
        for weight_set in (0, 1):
            for index, word in enumerate(words):
                memory[index // 16 * 64 + weight_set * 16 + index % 16] = word
        return memory

    def test_first_swap_and_gap(self):
        pins = Pins(450)
        starts = [start for start in pins.cadence(12, 26)][2:]
        window = [start + 8 for start in starts]
        pins.packet(window[1], [header_swap(1)])
        pins.packet(window[2], [header_number(3443)])
        pins.packet(window[3], [header_swap(1)])
        pins.packet(window[4], [header_swap(0)])
        beats, _ = harrier_model.simulate(pins.stimulus(), memory=self.memory())
        beats = [fields(data) for data, _ in beats]

        # Armed in slot 1 with weights-valid clear, taken at slot 2.
        table = [(beat["number"], beat["valid"], beat["set"], beat["swap"]) for beat in beats]
        self.assertEqual(table[:3], [(0, 0, 0, 1), (1, 0, 0, 1), (2, 1, 1, 0)])

        # Pending from 3444 on, replaced at 3445, taken at 3447.
        self.assertEqual(table[3:9], [(3443, 1, 1, 0), (3444, 1, 1, 0), (3445, 1, 1, 1),
                                      (3446, 1, 1, 1), (3447, 1, 0, 0), (3448, 1, 0, 0)])

    def test_unknown_memory(self):
        pins = Pins(300)
        pins.cadence(12, 26)
        pins.packet(73, [header_swap(1)])
        with self.assertRaises(harrier_model.StimulusError):
            harrier_model.simulate(pins.stimulus())


class ResetTest(unittest.TestCase):

    def test_crossings_in_flight(self):
        # A reset in 159 to 163, inside slot 3's round, keeps crossing 0's beat
        # (152) and drops crossing 1's (178). The timer locks again on the flags
        # in 171 and 197, so the new crossing 0 starts in 224 and has L = 231.
        pins = Pins(400)
        pins.cadence(12, 26)
        pins.reset(159, 5)
        beats, model = harrier_model.simulate(pins.stimulus())
        self.assertEqual([last for _, last in beats][:3], [72, 231, 257])
        self.assertEqual([fields(data)["number"] for data, _ in beats[:3]], [0, 0, 1])
        self.assertEqual(model.epoch, 2)

    def test_reset_near_beat(self):
        pins = Pins(300)
        pins.cadence(12, 26)
        pins.reset(150, 5)
        with self.assertRaises(harrier_model.StimulusError):
            harrier_model.simulate(pins.stimulus())

    def test_staged_write(self):
        # A row write completed in 103 and a reset in 111 leave the word unknown.
        pins = Pins(300)
        pins.cadence(12, 26)
        pins.packet(99, [header_row(1, 3), 1, 2, 3, 4])
        pins.reset(111, 5)
        _, model = harrier_model.simulate(pins.stimulus(), memory=[7] * 192)
        self.assertEqual(model.memory[64 + 19], None)
        self.assertEqual(model.memory[64 + 3], 7)


if __name__ == "__main__":
    unittest.main(verbosity=1)

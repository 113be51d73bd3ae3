#!/usr/bin/env python3
"""Bit-exact reference model of harrier_top, driven by pin stimulus."""

import argparse
import sys

SECTORS = 12
BEATS = 8
STATIONS = 4
ROWS = 16
MEMORIES = 3
NUMBERS = 3564
SWAP_FIRST = 3447
BEAT_DELAY = 87
ARM_DELAY = 4
RESET_MIN = 5

# A beat due this soon after a reset starts may or may not leave, depending
# on the depth of the reset pipeline, so the stimulus must not produce one.
RESET_GUARD = 12

# A staged row write can land in any cycle until the end of the next slot's
# round. A reset before then leaves the word unknown, unless it was equal.
LANDING_CYCLES = 26

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

TAG_ROW = 1
TAG_SWAP = 2
TAG_NUMBER = 3

STIM_DIGITS = 199
BEAT_DIGITS = 40


class StimulusError(ValueError):
    """The stimulus leaves the expected output undefined."""


# Zones

def zone_starts(zones):
    if not 3 <= zones <= 6:
        raise ValueError(f"ZONES must be 3 to 6, not {zones}")
    # 8 * round(12k / (ZONES - 1)), half away from zero, in integers
    return [8 * ((24 * k + zones - 1) // (2 * (zones - 1))) for k in range(zones)]


def zone_inputs(beats, starts):
    stations = [beats[2 * station] | beats[2 * station + 1] << 64 for station in range(STATIONS)]
    inputs = []
    for start in starts:
        bits = 0
        for station in range(STATIONS):
            bits |= (stations[station] >> start & MASK32) << (32 * station)
        inputs.append(bits)
    return inputs


def zone_busy(bits):
    return sum(1 for station in range(STATIONS) if bits >> (32 * station) & MASK32) >= 2


# Network

class WeightSet:
    """Neurons of one weight set, from its 48 words (memory a, b, c, rows 0 to 15)."""

    def __init__(self, words):
        self.layer1 = [None] * 64
        self.layer2 = [None] * 32
        self.layer3 = [None] * 16
        for row in range(ROWS):
            word_a = words[row]
            word_b = words[ROWS + row]
            word_c = words[2 * ROWS + row]
            weights1 = [word_a & MASK128, word_a >> 128 & MASK128, word_b & MASK128, word_b >> 128 & MASK128]
            for m in range(4):
                field = word_c >> (160 + 9 * m) & 0x1FF
                self.layer1[4 * row + m] = (weights1[m], field & 0xFF, field >> 8)
            for m in range(2):
                field = word_c >> (196 + 9 * m) & 0x1FF
                self.layer2[2 * row + m] = (word_c >> (64 * m) & MASK64, field & 0xFF, field >> 8)
            self.layer3[row] = word_c >> 128 & MASK32


def matches(inputs, weights, mask):
    return (~(inputs ^ weights) & mask).bit_count()


def threshold_layer(inputs, neurons, mask):
    outputs = 0
    for j, (weights, threshold, invert) in enumerate(neurons):
        active = matches(inputs, weights, mask) >= threshold
        outputs |= (int(active) ^ invert) << j
    return outputs


def zone_counts(bits, weight_set):
    a = threshold_layer(bits, weight_set.layer1, MASK128)
    b = threshold_layer(a, weight_set.layer2, MASK64)
    return [matches(b, weights, MASK32) for weights in weight_set.layer3]


def classify(counts):
    best = 0
    for j in range(1, len(counts)):
        if counts[j] > counts[best]:
            best = j
    return best, counts[best]


def arbitrate(results):
    """Best two zone candidates of a sector, as (class, quality, zone)."""
    found = [(quality, zone, pt_class) for zone, (pt_class, quality) in enumerate(results)
             if pt_class is not None and pt_class != 0]
    found.sort(key=lambda item: (-item[0], item[1]))
    return [(pt_class, quality, zone) for quality, zone, pt_class in found[:2]]


def tile_candidates(beats, starts, weight_set):
    results = []
    for bits in zone_inputs(beats, starts):
        if zone_busy(bits):
            results.append(classify(zone_counts(bits, weight_set)))
        else:
            results.append((None, 0))
    return arbitrate(results)


def candidate_field(pt_class, quality, sector, zone):
    return 1 | pt_class << 1 | quality << 5 | sector << 11 | zone << 15


def rank(sector_candidates):
    """Best four of the sectors' candidates, as 18-bit fields."""
    pool = []
    for sector, candidates in enumerate(sector_candidates):
        for place, (pt_class, quality, zone) in enumerate(candidates):
            pool.append((-quality, sector, place, candidate_field(pt_class, quality, sector, zone)))
    pool.sort()
    fields = [item[3] for item in pool[:4]]
    return fields + [0] * (4 - len(fields))


# Crossings

class Crossing:

    def __init__(self, epoch, slot, start, length, number, weights_valid, active_set, words):
        self.epoch = epoch
        self.slot = slot
        self.start = start
        self.length = length
        self.number = number
        self.weights_valid = weights_valid
        self.active_set = active_set
        self.words = words
        self.swap = False
        self.beats = [[0] * BEATS for _ in range(SECTORS)]
        self.first_flag = [False] * SECTORS
        self.late_flag = [False] * SECTORS
        self.accepted = [False] * SECTORS
        self.config_error = 0
        self.align_error = 0
        self.killed = False
        self.candidates = None
        self.sector_candidates = None
        self.busy_zones = None

    @property
    def last_cycle(self):
        return self.start + 7

    @property
    def beat_cycle(self):
        return self.start + BEAT_DELAY

    @property
    def suppressed(self):
        return not self.weights_valid or self.swap

    def data(self):
        value = 0
        for place, field in enumerate(self.candidates):
            value |= field << (18 * place)
        value |= self.number << 72
        value |= int(self.weights_valid) << 84
        value |= self.active_set << 85
        value |= int(self.swap) << 86
        value |= self.config_error << 87
        value |= self.align_error << 88
        return value


class Model:

    def __init__(self, zones=4):
        self.starts = zone_starts(zones)
        self.memory = [None] * (MEMORIES * 64)
        self.weight_sets = {}
        self.crossings = []
        self.epoch = 0
        self.in_reset = False
        self.reset_cycles = 0
        self.reset_end = None
        self.landing = []
        self._clear()

    def _clear(self):
        self.locked = False
        self.reference = None
        self.first_start = None
        self.first_length = None
        self.slot = None
        self.slot_start = None
        self.slot_length = None
        self.current = None
        self.recent = []
        self.number = 0
        self.number_load = None
        self.active_set = 0
        self.weights_valid = False
        self.pending_swap = None
        self.config_error = 0
        self.align_error = 0
        self.window_open = False
        self.packet = None
        self.row_headers = 0
        self.window_write = None
        self.window_swap = None
        self.window_number = None

    # Memory

    def _words(self, weight_set):
        return tuple(self.memory[memory * 64 + weight_set * 16 + row]
                     for memory in range(MEMORIES) for row in range(ROWS))

    def weight_set(self, words):
        if words not in self.weight_sets:
            self.weight_sets[words] = WeightSet(words)
        return self.weight_sets[words]

    def _write(self, memory, address, word, complete, deadline):
        self.landing.append((memory * 64 + address, self.memory[memory * 64 + address], word, complete, deadline))
        self.memory[memory * 64 + address] = word

    # Reset

    def _enter_reset(self, cycle):
        for crossing in self.recent_flight():
            if crossing.beat_cycle >= cycle:
                if crossing.beat_cycle < cycle + RESET_GUARD:
                    raise StimulusError(f"reset in cycle {cycle} is too close to the beat of crossing "
                                        f"{crossing.number}, due in cycle {crossing.beat_cycle}")
                crossing.killed = True

        # A row write completed before the reset may or may not be in the memory.
        uncertain = [(index, old) for index, old, word, complete, deadline in self.landing
                     if complete < cycle <= deadline and old != word]
        if self.window_write is not None:
            memory, address, word, complete = self.window_write
            index = memory * 64 + address
            if self.memory[index] != word:
                uncertain.append((index, self.memory[index]))
        for index, old in uncertain:
            self.memory[index] = None
        self.landing = []

        self.epoch += 1
        self._clear()

    def recent_flight(self):
        return [crossing for crossing in self.crossings[-6:] if not crossing.killed]

    # Cycle

    def step(self, cycle, rst_n, valid, first, data):
        if not rst_n:
            if not self.in_reset:
                self._enter_reset(cycle)
                self.in_reset = True
                self.reset_cycles = 0
            self.reset_cycles += 1
            return
        if self.in_reset:
            if self.reset_cycles < RESET_MIN:
                raise StimulusError(f"reset ending in cycle {cycle} is {self.reset_cycles} cycles long")
            self.in_reset = False
            self.reset_end = cycle
        elif self.reset_end is None:
            raise StimulusError("the stimulus must begin with rst_n low")

        flags = valid & first
        if not self.locked:
            if cycle - self.reset_end < ARM_DELAY or not flags & 1:
                return
            if self.reference is not None and cycle - self.reference in (26, 27):
                # The slot that starts at the second flag only locks the timer.
                self.locked = True
                self.first_start = cycle + 53 - (cycle - self.reference)
                self.first_length = cycle - self.reference
            else:
                self.reference = cycle
            return
        if self.slot_start is None:
            if cycle != self.first_start:
                return
            self._begin_slot(cycle, self.first_length)
        elif cycle == self.slot_start + self.slot_length:
            self._end_slot(cycle)
            self._begin_slot(cycle, 53 - self.slot_length)

        self._slot_cycle(cycle, cycle - self.slot_start, valid, flags, data)

    def _begin_slot(self, cycle, length):
        if self.slot is None:
            self.slot = 0
            self.number = 0
        else:
            self.slot += 1
            if self.number_load is not None:
                self.number = self.number_load
            else:
                self.number = (self.number + 1) % NUMBERS
        self.number_load = None
        self.slot_start = cycle
        self.slot_length = length

        # Swap
        if self.pending_swap is not None and (not self.weights_valid or self.number >= SWAP_FIRST):
            self.active_set = self.pending_swap
            self.weights_valid = True
            self.pending_swap = None
            for crossing in self.recent[-2:]:
                crossing.swap = True

        # Crossings in flight still read the set that they sampled.
        words = self._words(self.active_set)
        for crossing in self.recent[-2:]:
            if not crossing.suppressed and crossing.words != words:
                raise AssertionError(f"crossing {crossing.number} saw its weight set change")

        crossing = Crossing(self.epoch, self.slot, cycle, length, self.number,
                            self.weights_valid, self.active_set, words)
        self.crossings.append(crossing)
        self.current = crossing
        self.recent = (self.recent + [crossing])[-3:]

        self.window_open = False
        self.packet = None
        self.row_headers = 0
        self.window_write = None
        self.window_swap = None
        self.window_number = None

    def _end_slot(self, cycle):
        if self.window_open and self.packet is not None:
            self.config_error = 1
        self.packet = None
        self.window_open = False

        crossing = self.current
        crossing.config_error = self.config_error
        crossing.align_error = self.align_error

        if self.window_write is not None:
            memory, address, word, complete = self.window_write
            self._write(memory, address, word, complete, cycle + LANDING_CYCLES)
        self.landing = [entry for entry in self.landing if entry[4] >= cycle]
        if self.window_swap is not None:
            self.pending_swap = self.window_swap
        if self.window_number is not None:
            self.number_load = self.window_number

    def _slot_cycle(self, cycle, slot_cycle, valid, flags, data):
        crossing = self.current

        # Framing
        for sector in range(SECTORS):
            flag = flags >> sector & 1
            if slot_cycle == 0:
                crossing.first_flag[sector] = bool(flag)
            elif slot_cycle < BEATS:
                if flag:
                    crossing.late_flag[sector] = True
            elif flag:
                self.align_error |= 1 << sector
                if sector == 0:
                    self._close_window()
            if slot_cycle < BEATS and valid >> sector & 1:
                crossing.beats[sector][slot_cycle] = data >> (64 * sector) & MASK64

        if slot_cycle == BEATS - 1:
            for sector in range(SECTORS):
                crossing.accepted[sector] = crossing.first_flag[sector] and not crossing.late_flag[sector]
                if not crossing.accepted[sector]:
                    self.align_error |= 1 << sector
            self.window_open = crossing.accepted[0]

        # Configuration window
        if slot_cycle >= BEATS and self.window_open and valid & 1:
            self._parse(cycle, data & MASK64)

    def _close_window(self):
        if self.window_open and self.packet is not None:
            self.config_error = 1
        self.packet = None
        self.window_open = False

    def _parse(self, cycle, beat):
        if self.packet is not None:
            self.packet["data"].append(beat)
            if len(self.packet["data"]) == 4:
                if not self.packet["dropped"]:
                    word = sum(part << (64 * j) for j, part in enumerate(self.packet["data"]))
                    address = self.packet["set"] << 4 | self.packet["row"]
                    self.window_write = (self.packet["memory"], address, word, cycle)
                self.packet = None
            return

        tag = beat >> 60
        if tag == TAG_ROW:
            memory = beat >> 56 & 3
            self.row_headers += 1
            dropped = memory == 3 or self.row_headers > 1
            if dropped:
                self.config_error = 1
            self.packet = {"memory": memory, "row": beat >> 48 & 0xF, "set": 1 - self.active_set,
                           "dropped": dropped, "data": []}
        elif tag == TAG_SWAP:
            self.window_swap = beat >> 48 & 1
        elif tag == TAG_NUMBER:
            number = beat & 0xFFF
            if number >= NUMBERS:
                self.config_error = 1
            else:
                self.window_number = number
        else:
            self.config_error = 1
            self.window_open = False

    # Output

    def finish(self, cycles):
        beats = []
        for crossing in self.crossings:
            if crossing.killed or crossing.beat_cycle >= cycles:
                continue
            self._evaluate(crossing)
            beats.append((crossing.data(), crossing.last_cycle))
        return beats

    def _evaluate(self, crossing):
        sector_beats = [crossing.beats[sector] if crossing.accepted[sector] else [0] * BEATS
                        for sector in range(SECTORS)]
        crossing.busy_zones = sum(zone_busy(bits) for beats in sector_beats
                                  for bits in zone_inputs(beats, self.starts))
        if crossing.suppressed:
            crossing.candidates = [0] * 4
            return
        if None in crossing.words:
            raise StimulusError(f"crossing {crossing.number} (cycle {crossing.start}) reads a word "
                                f"of set {crossing.active_set} that is unknown")
        weight_set = self.weight_set(crossing.words)
        crossing.sector_candidates = [tile_candidates(beats, self.starts, weight_set) for beats in sector_beats]
        crossing.candidates = rank(crossing.sector_candidates)


def simulate(stimulus, zones=4, memory=None):
    """Run (rst_n, in_valid, in_first, in_data) per cycle; return the beats and the model.

    memory optionally gives the 192 SRAM words at power-on (index memory * 64 + address).
    """
    model = Model(zones)
    if memory is not None:
        model.memory = list(memory)
    count = 0
    for cycle, (rst_n, valid, first, data) in enumerate(stimulus):
        model.step(cycle, rst_n, valid, first, data)
        count += 1
    return model.finish(count), model


# Files

def stim_line(rst_n, valid, first, data):
    return format(data | valid << 768 | first << 780 | rst_n << 792, f"0{STIM_DIGITS}x")


def parse_stim_line(line):
    value = int(line, 16)
    return value >> 792 & 1, value >> 768 & 0xFFF, value >> 780 & 0xFFF, value & ((1 << 768) - 1)


def beat_line(data, last_cycle):
    return format(data | last_cycle << 128, f"0{BEAT_DIGITS}x")


def read_stim(path):
    with open(path) as handle:
        return [parse_stim_line(line.strip()) for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser(description="Expected output beats of harrier_top for a stimulus file.")
    parser.add_argument("stim", help="stimulus file, one line of 199 hex digits per cycle")
    parser.add_argument("--zones", type=int, default=4)
    parser.add_argument("--check", metavar="BEATS", help="compare with this beats file instead of printing")
    arguments = parser.parse_args()

    beats, _ = simulate(read_stim(arguments.stim), arguments.zones)
    lines = [beat_line(data, last_cycle) for data, last_cycle in beats]
    if arguments.check is None:
        print("\n".join(lines))
        return 0
    with open(arguments.check) as handle:
        expected = [line.strip() for line in handle if line.strip()]
    if expected != lines:
        for index, (want, have) in enumerate(zip(expected, lines)):
            if want != have:
                print(f"beat {index}: file {want}, model {have}")
                break
        print(f"{arguments.check}: {len(expected)} beats in the file, {len(lines)} from the model")
        return 1
    print(f"{arguments.check}: {len(lines)} beats match")
    return 0


if __name__ == "__main__":
    sys.exit(main())

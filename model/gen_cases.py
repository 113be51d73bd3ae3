#!/usr/bin/env python3
"""Stimulus and expected beats of the testbench runs, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import harrier_model

MASK64 = harrier_model.MASK64
MASK128 = harrier_model.MASK128
SECTORS = harrier_model.SECTORS

# An odd number of beats in the measured window spans an even number of
# slots, whose 26 and 27 cycles then average to exactly 26.5.
WINDOW_SLOTS = 41


# Packets

def row_write(memory, row, word):
    return [harrier_model.TAG_ROW << 60 | memory << 56 | row << 48] + [word >> (64 * j) & MASK64 for j in range(4)]


def swap_arm(weight_set):
    return [harrier_model.TAG_SWAP << 60 | weight_set << 48]


def number_load(number):
    return [harrier_model.TAG_NUMBER << 60 | number]


def with_gaps(rng, beats, count):
    """Spread invalid cycles between the beats of a packet."""
    beats = list(beats)
    for _ in range(count):
        beats.insert(rng.randrange(1, len(beats) + 1), None)
    return beats


# Weights

def random_weights(rng):
    """48 words of a weight set whose thresholds sit near the counts that hits move."""
    words = [0] * (3 * harrier_model.ROWS)
    for row in range(harrier_model.ROWS):
        word_a = rng.getrandbits(256)
        word_b = rng.getrandbits(256)
        word_c = rng.getrandbits(160)
        layer1 = [word_a & MASK128, word_a >> 128, word_b & MASK128, word_b >> 128]

        # Layer 1 sees mostly zeros, so a neuron's count is near the number of
        # zeros in its weights and a few hits move it across the threshold.
        for m in range(4):
            threshold = 128 - layer1[m].bit_count() + rng.randint(-3, 3)
            word_c |= (rng.getrandbits(1) << 8 | max(0, min(255, threshold))) << (160 + 9 * m)
        for m in range(2):
            threshold = 32 + rng.randint(-4, 4)
            word_c |= (rng.getrandbits(1) << 8 | threshold) << (196 + 9 * m)
        word_c |= rng.getrandbits(42) << 214

        words[row] = word_a
        words[harrier_model.ROWS + row] = word_b
        words[2 * harrier_model.ROWS + row] = word_c

    # Thresholds at the ends of their range
    edges = [(row, 160 + 9 * row, threshold) for row, threshold in ((0, 0), (1, 128), (2, 129), (3, 255))]
    edges += [(4, 196, 0), (5, 205, 64), (6, 196, 65)]
    for row, shift, threshold in edges:
        index = 2 * harrier_model.ROWS + row
        words[index] = words[index] & ~(0xFF << shift) | threshold << shift
    return words


def load_packets(words):
    """The 48 row writes of a set, one per slot."""
    return [row_write(memory, row, words[memory * harrier_model.ROWS + row])
            for row in range(harrier_model.ROWS) for memory in range(harrier_model.MEMORIES)]


# Traffic

def beats_from_hits(hits):
    beats = [0] * harrier_model.BEATS
    for station, column in hits:
        beats[2 * station + column // 64] |= 1 << (column % 64)
    return beats


def zone_hits(rng, start, stations, columns=None):
    if columns is None:
        columns = range(start, start + 32)
    hits = []
    for station in stations:
        for _ in range(rng.randint(1, 3)):
            hits.append((station, rng.choice(columns)))
    return hits


def own_columns(starts, zone):
    """Columns of a zone that no other zone covers."""
    others = {column for k, start in enumerate(starts) if k != zone for column in range(start, start + 32)}
    return [column for column in range(starts[zone], starts[zone] + 32) if column not in others]


def empty_crossing():
    return [[0] * harrier_model.BEATS for _ in range(SECTORS)]


def busy_crossing(rng, starts):
    crossing = []
    for _ in range(SECTORS):
        hits = []
        for start in starts:
            hits += zone_hits(rng, start, rng.sample(range(4), rng.randint(2, 4)))
        crossing.append(beats_from_hits(hits))
    return crossing


def random_crossing(rng, starts, busy=0.4, single=0.2):
    crossing = []
    for _ in range(SECTORS):
        hits = []
        for start in starts:
            draw = rng.random()
            if draw < busy:
                hits += zone_hits(rng, start, rng.sample(range(4), rng.randint(2, 4)))
            elif draw < busy + single:
                hits += zone_hits(rng, start, [rng.randrange(4)])
        crossing.append(beats_from_hits(hits))
    return crossing


def busy_count(crossing, starts):
    return sum(harrier_model.zone_busy(bits) for beats in crossing for bits in harrier_model.zone_inputs(beats, starts))


def quarter_crossing(rng, starts):
    """A crossing with a quarter of all zones busy, counted after overlap."""
    target = round(0.25 * SECTORS * len(starts))
    hits = [[] for _ in range(SECTORS)]
    places = [(sector, zone) for sector in range(SECTORS) for zone in range(len(starts))]
    rng.shuffle(places)
    for sector, zone in places:
        crossing = [beats_from_hits(sector_hits) for sector_hits in hits]
        if busy_count(crossing, starts) >= target:
            break
        if harrier_model.zone_busy(harrier_model.zone_inputs(crossing[sector], starts)[zone]):
            continue
        hits[sector] += zone_hits(rng, starts[zone], rng.sample(range(4), rng.randint(2, 4)))
    return [beats_from_hits(sector_hits) for sector_hits in hits]


def zone_with_candidate(rng, starts, zone, weight_set, stations=None):
    """Beats of one sector with one busy zone that yields a candidate."""
    columns = own_columns(starts, zone)
    for _ in range(1000):
        chosen = stations if stations is not None else rng.sample(range(4), rng.randint(2, 4))
        beats = beats_from_hits(zone_hits(rng, starts[zone], chosen, columns))
        if harrier_model.tile_candidates(beats, starts, weight_set):
            return beats
    raise RuntimeError("no hit pattern gives a candidate")


def shown_hits(rng, starts, weight_set, open_places):
    """Hits in one zone of one sector, each of which moves the sector's candidates.

    Two stations with one open place each make the zone just busy, and more
    open places are added while every hit still changes the result.
    """
    def result(hits):
        return harrier_model.tile_candidates(beats_from_hits(hits), starts, weight_set)

    def all_shown(hits):
        full = result(hits)
        return bool(full) and all(result([hit for hit in hits if hit != gone]) != full for gone in hits)

    zone = max(range(len(starts)), key=lambda k: sum(1 for _, column in open_places
                                                       if starts[k] <= column < starts[k] + 32))
    columns = range(starts[zone], starts[zone] + 32)
    pool = sorted(place for place in open_places if place[1] in columns)
    if not pool:
        return []
    for _ in range(200):
        first = rng.choice(pool)
        partners = [place for place in pool if place[0] != first[0]]
        if partners and rng.random() < 0.9:
            second = rng.choice(partners)
        else:
            second = (rng.choice([station for station in range(4) if station != first[0]]), rng.choice(columns))
        hits = [first, second]
        if all_shown(hits):
            break
    else:
        return []
    for _ in range(40):
        extra = rng.choice(pool)
        if extra not in hits and all_shown(hits + [extra]):
            hits.append(extra)
    return hits


def bitmap_sweep(rng, starts, weight_set, limit=400):
    """Crossings in which every hit place of every sector moves the output beat.

    Four sectors take part in each crossing, so that all their candidates are
    ranked. A place counts once a crossing has it and the beat would differ
    without it.
    """
    def ranked(sector_hits):
        return harrier_model.rank([harrier_model.tile_candidates(beats_from_hits(each), starts, weight_set)
                                   for each in sector_hits])

    columns = sorted({column for start in starts for column in range(start, start + 32)})
    open_places = {sector: {(station, column) for station in range(4) for column in columns}
                   for sector in range(SECTORS)}
    crossings = []
    while any(open_places.values()) and len(crossings) < limit:
        chosen = sorted(range(SECTORS), key=lambda sector: (-len(open_places[sector]), sector))[:4]
        hits = [[] for _ in range(SECTORS)]
        for sector in chosen:
            hits[sector] = shown_hits(rng, starts, weight_set, open_places[sector])

        # Each hit judged against the whole ranked beat
        full = ranked(hits)
        for sector in chosen:
            for hit in hits[sector]:
                trial = list(hits)
                trial[sector] = [other for other in hits[sector] if other != hit]
                if ranked(trial) != full:
                    open_places[sector].discard(hit)
        crossings.append((hits, full))
    missed = sum(len(places) for places in open_places.values())
    return [[beats_from_hits(each) for each in hits] for hits, _ in crossings], [full for _, full in crossings], missed


# Scenario

class Scenario:
    """Pin cycles of one run, and the slot numbers that the timer will give them."""

    def __init__(self, zones, seed):
        self.zones = zones
        self.starts = harrier_model.zone_starts(zones)
        self.rng = random.Random(seed)
        self.cycles = []
        self.next_length = None
        self.timer = None
        self.armed_at = None
        self.reference = None
        self.slot = None
        self.epoch = 0
        self.slot_starts = {}

    def reset(self, count):
        self.cycles += [[0, 0, 0, 0] for _ in range(count)]
        self._after_reset(len(self.cycles))

    def _after_reset(self, end):
        self.epoch += 1
        self.timer = "search"
        self.armed_at = end + harrier_model.ARM_DELAY
        self.slot = None

    def idle(self, count):
        self.cycles += [[1, 0, 0, 0] for _ in range(count)]

        # A reference flag with no flag 26 or 27 cycles later is dropped
        if self.timer == "reference" and len(self.cycles) - self.reference > 27:
            self.timer = "search"

    def send(self, traffic, config=(), length=None, reset=None, junk=False):
        """Append one slot of the sender and return its slot number, or None before lock."""
        start = len(self.cycles)
        if length is None:
            length = self.next_length
        self.next_length = 53 - length
        rows = [[1, 0, 0, 0] for _ in range(length)]

        # Crossing beats
        for sector, beats in enumerate(traffic):
            if beats is None:
                continue
            rows[0][2] |= 1 << sector
            for b in range(harrier_model.BEATS):
                rows[b][1] |= 1 << sector
                rows[b][3] |= beats[b] << (64 * sector)

        # Configuration window
        if harrier_model.BEATS + len(config) > length:
            raise ValueError(f"{len(config)} window cycles do not fit a slot of {length}")
        for offset, beat in enumerate(config, harrier_model.BEATS):
            if beat is not None:
                rows[offset][1] |= 1
                rows[offset][3] |= beat
            elif junk:
                rows[offset][3] |= self.rng.getrandbits(64)

        if reset is not None:
            offset, count = reset
            for row in rows[offset:offset + count]:
                row[0] = 0
        self.cycles += rows
        slot = self._track(start)
        if reset is not None:
            self._after_reset(start + offset + count)
        return slot

    def _track(self, start):
        if self.timer == "search":
            if start >= self.armed_at:
                self.timer = "reference"
                self.reference = start
            return None
        if self.timer == "reference":
            if start - self.reference not in (26, 27):
                raise ValueError("sender gap is not 26 or 27")
            self.timer = "locking"
            return None
        if self.timer == "locking":
            self.timer = "locked"
            self.slot = 0
        else:
            self.slot += 1
        self.slot_starts[(self.epoch, self.slot)] = start
        return self.slot

    def set_sector(self, cycle, sector, data=None, valid=None, first=None):
        row = self.cycles[cycle]
        if data is not None:
            row[3] = row[3] & ~(MASK64 << (64 * sector)) | data << (64 * sector)
        if valid is not None:
            row[1] = row[1] & ~(1 << sector) | valid << sector
        if first is not None:
            row[2] = row[2] & ~(1 << sector) | first << sector

    def stimulus(self):
        return [tuple(row) for row in self.cycles]


class Run:
    """Model result of a scenario, indexed by reset epoch and slot."""

    def __init__(self, name, scenario, window=None):
        self.name = name
        self.scenario = scenario
        self.stimulus = scenario.stimulus()
        self.beats, model = harrier_model.simulate(self.stimulus, scenario.zones)
        self.listed = [crossing for crossing in model.crossings
                       if not crossing.killed and crossing.beat_cycle < len(self.stimulus)]
        self.crossings = {(crossing.epoch, crossing.slot): crossing for crossing in self.listed}
        self.window = window if window is not None else (0, len(self.stimulus) - 1)

    def crossing(self, slot, epoch=1):
        """A crossing whose beat is in the vectors."""
        if (epoch, slot) not in self.crossings:
            raise AssertionError(f"{self.name}: slot {slot} of reset {epoch} has no beat")
        return self.crossings[(epoch, slot)]

    def listed_slot(self, slot, epoch=1):
        return (epoch, slot) in self.crossings

    def check(self, condition, text):
        if not condition:
            raise AssertionError(f"{self.name}: {text}")


def has_candidates(crossing):
    return any(crossing.candidates)


def sectors_with_candidates(crossing):
    return {field >> 11 & 0xF for field in crossing.candidates if field & 1}


def candidates_with(crossing, starts, weight_set):
    """The crossing's four candidates if it had run on another weight set."""
    sector_beats = [crossing.beats[sector] if crossing.accepted[sector] else [0] * harrier_model.BEATS
                    for sector in range(SECTORS)]
    return harrier_model.rank([harrier_model.tile_candidates(beats, starts, weight_set) for beats in sector_beats])


# Runs

def begin(scenario, traffic):
    """Reset, idle cycles, a reference crossing and the locking crossing before slot 0."""
    scenario.reset(8)
    scenario.idle(5)
    scenario.send(traffic(), length=26)
    scenario.send(traffic())


def load_and_swap(scenario, words, traffic, gaps=0):
    """Slots 0 to 47 write the 48 rows, slot 47 also arms set 1, and slot 48 takes the swap."""
    packets = load_packets(words)
    for index, packet in enumerate(packets):
        config = with_gaps(scenario.rng, packet, gaps) if gaps else list(packet)
        if index == len(packets) - 1:
            config += swap_arm(1)
        scenario.send(traffic(), config)


def tail(scenario, slots=4):
    for _ in range(slots):
        scenario.send(empty_crossing())


def power_run(name, zones, window_traffic):
    """Load and swap, then the measured window. The three power runs share seeds up to the window."""
    scenario = Scenario(zones, 101)
    rng = scenario.rng
    words = random_weights(random.Random(1101))
    begin(scenario, lambda: random_crossing(rng, scenario.starts))
    load_and_swap(scenario, words, lambda: random_crossing(rng, scenario.starts))

    first = len(scenario.cycles)
    for _ in range(WINDOW_SLOTS):
        scenario.send(window_traffic(rng, scenario.starts))
    last = len(scenario.cycles) - 1
    tail(scenario)

    run = Run(name, scenario, (first, last))
    inside = [crossing for crossing in run.listed if first <= crossing.beat_cycle <= last]
    run.check(len(inside) % 2 == 1, "the window must hold an odd number of beats")
    swapped = run.crossing(48)
    run.check(swapped.weights_valid and swapped.active_set == 1 and not swapped.swap, "set 1 takes effect in slot 48")
    return run


def run_workload(zones):
    run = power_run("workload", zones, busy_crossing)
    window = [run.crossing(slot) for slot in range(48, 48 + WINDOW_SLOTS)]
    run.check(all(crossing.busy_zones == SECTORS * zones for crossing in window), "every zone busy")
    classes = {field >> 1 & 0xF for crossing in window for field in crossing.candidates if field & 1}
    qualities = {field >> 5 & 0x3F for crossing in window for field in crossing.candidates if field & 1}
    run.check(len(classes) >= 6 and len(qualities) >= 4, f"classes {sorted(classes)}, qualities {sorted(qualities)}")
    return run


def run_idle(zones):
    return power_run("idle", zones, lambda rng, starts: empty_crossing())


def run_quarter(zones):
    return power_run("quarter", zones, quarter_crossing)


def run_swap(zones):
    scenario = Scenario(zones, 104)
    rng = scenario.rng
    starts = scenario.starts
    set1 = random_weights(random.Random(1104))
    set0 = random_weights(random.Random(2104))
    packets0 = load_packets(set0)

    def traffic():
        return random_crossing(rng, starts)

    def busy():
        return busy_crossing(rng, starts)

    # Set 1 and the first swap, with busy crossings around it
    begin(scenario, traffic)
    for index, packet in enumerate(load_packets(set1)):
        config = list(packet) + (swap_arm(1) if index == 47 else [])
        scenario.send(busy() if index >= 43 else traffic(), config)

    # Slot 48 writes the first row of set 0 and loads 3400 for slot 49
    scenario.send(busy(), packets0[0] + number_load(3400))
    number = 3400
    for packet in packets0[1:]:
        config = list(packet)
        if number == 3420:
            config += swap_arm(1)
        if number == 3439:
            config += swap_arm(0)
        scenario.send(busy() if number >= 3440 else traffic(), config)
        number += 1
    swap_slot = scenario.slot + 1
    scenario.send(busy())
    scenario.send(busy())

    # Set 1 again from crossing 3450. The end of the window cuts a write to its
    # row 5 of u_wram_a after two data beats, and the row must stay as it was.
    cut_row = 5
    cut_word = set1[cut_row] ^ MASK128
    window = scenario.next_length - harrier_model.BEATS
    scenario.send(busy(), swap_arm(1) + [None] * (window - 4) + row_write(0, cut_row, cut_word)[:3])
    scenario.send(busy())
    scenario.send(busy())

    # Set 0 again from crossing 3453. Its row 9 of u_wram_c is written with
    # inverted layer-1 neurons in the last cycles of the window before, and the
    # round of crossing 3453 must already read the new thresholds.
    late_row = 9
    late_word = set0[2 * harrier_model.ROWS + late_row] ^ sum(1 << (168 + 9 * m) for m in range(4))
    window = scenario.next_length - harrier_model.BEATS
    scenario.send(busy(), swap_arm(0) + [None] * (window - 6) + row_write(2, late_row, late_word))
    for _ in range(4):
        scenario.send(busy())
    tail(scenario)

    run = Run("swap", scenario)
    for slot in (45, 46, 47):
        crossing = run.crossing(slot)
        run.check(not crossing.weights_valid and not has_candidates(crossing),
                  f"slot {slot} has weights-valid clear")
    run.check(not run.crossing(45).swap, "slot 45 has no swap flag")
    run.check(run.crossing(46).swap and run.crossing(47).swap, "slots 46 and 47 carry the swap flag")
    first = run.crossing(48)
    run.check(first.weights_valid and first.active_set == 1 and has_candidates(first),
              "slot 48 has candidates of set 1")
    run.check(run.crossing(49).number == 3400, "slot 49 is crossing 3400")

    by_number = {run.crossing(slot).number: run.crossing(slot) for slot in range(49, swap_slot + 10)}
    for number in (3443, 3444):
        crossing = by_number[number]
        run.check(not crossing.swap and crossing.active_set == 1 and has_candidates(crossing),
                  f"crossing {number} keeps its candidates")
    for number in (3445, 3446):
        crossing = by_number[number]
        run.check(crossing.swap and not has_candidates(crossing), f"crossing {number} carries the swap flag")
    after = by_number[3447]
    run.check(after.active_set == 0 and after.weights_valid and not after.swap and has_candidates(after),
              "crossing 3447 runs on set 0")
    run.check(run.crossing(swap_slot - 1).number == 3446, "the last row of set 0 is written in slot 3446")

    # The cut row write would show in crossing 3450 if it had reached the memory.
    back = by_number[3450]
    cut = list(set1)
    cut[cut_row] = cut_word
    run.check(back.active_set == 1 and not back.swap and back.config_error and has_candidates(back),
              "crossing 3450 runs on set 1 after the cut write")
    run.check(back.words == tuple(set1), "the cut write leaves set 1 as loaded")
    run.check(candidates_with(back, starts, harrier_model.WeightSet(tuple(cut))) != back.candidates,
              "the cut row would change crossing 3450")

    # Crossing 3453 would differ if its layer 1 still had the old thresholds of row 9.
    late = by_number[3453]
    run.check(late.active_set == 0 and not late.swap and has_candidates(late), "crossing 3453 runs on set 0")
    run.check(late.words[2 * harrier_model.ROWS + late_row] == late_word, "crossing 3453 reads the late row")
    mixed = harrier_model.WeightSet(late.words)
    old = harrier_model.WeightSet(tuple(set0))
    for m in range(4):
        mixed.layer1[4 * late_row + m] = old.layer1[4 * late_row + m]
    run.check(candidates_with(late, starts, mixed) != late.candidates,
              "the old thresholds of row 9 would change crossing 3453")
    return run


def run_reset_mid(zones):
    scenario = Scenario(zones, 105)
    rng = scenario.rng
    starts = scenario.starts
    words = random_weights(random.Random(1105))

    def traffic():
        return random_crossing(rng, starts, busy=0.6)

    begin(scenario, traffic)
    load_and_swap(scenario, words, traffic, gaps=1)
    for _ in range(6):
        scenario.send(busy_crossing(rng, starts))

    # Reset in slot cycles 14 to 18, inside the round's reads
    first_reset = scenario.send(busy_crossing(rng, starts), reset=(14, 5))
    scenario.send(traffic())
    scenario.send(traffic())
    scenario.send(traffic(), swap_arm(1))
    for _ in range(8):
        scenario.send(traffic())

    # Swap pending and a row write staged when the second reset comes
    scenario.send(traffic(), swap_arm(0))
    second_reset = scenario.send(busy_crossing(rng, starts), row_write(0, 0, rng.getrandbits(256)), reset=(15, 5))

    # No flag follows the first one after the reset in time, so the timer drops it
    scenario.send(traffic())
    scenario.idle(30)
    scenario.send(traffic())
    scenario.send(traffic())
    restart = len(scenario.cycles)
    for _ in range(4):
        scenario.send(traffic())
    scenario.send(traffic(), swap_arm(1))
    for _ in range(5):
        scenario.send(traffic())
    tail(scenario)

    run = Run("reset_mid", scenario)
    run.check(run.listed_slot(first_reset - 3) and not run.listed_slot(first_reset - 2),
              "the first reset drops the crossings in flight")
    run.check(not run.crossing(0, 2).weights_valid, "weights-valid is clear after the first reset")
    again = run.crossing(1, 2)
    run.check(again.weights_valid and again.active_set == 1 and has_candidates(again), "set 1 survives the first reset")
    run.check(not run.listed_slot(second_reset - 2, 2), "the second reset drops its slot")
    run.check(run.crossing(0, 3).start == restart, "the timer locks on the two flags after the dropped one")
    late = [crossing for crossing in run.listed if crossing.epoch == 3]
    run.check(not late[0].weights_valid and late[0].active_set == 0, "the pending swap is lost")
    run.check(any(has_candidates(crossing) for crossing in late), "set 1 is used after the second reset")
    run.check(all(crossing.align_error == 0 and crossing.config_error == 0 for crossing in run.listed),
              "no error bits")
    return run


def run_reset_phase(name, zones, seed, gap):
    scenario = Scenario(zones, seed)
    rng = scenario.rng
    scenario.reset(8)

    # A crossing in cycle 0 after reset, before the timer is armed
    scenario.send(random_crossing(rng, scenario.starts), length=53 - gap)
    scenario.send(random_crossing(rng, scenario.starts))
    for _ in range(14):
        scenario.send(random_crossing(rng, scenario.starts, busy=0.5))
    tail(scenario)

    run = Run(name, scenario)
    zero = run.crossing(0)
    run.check(zero.start == 8 + 106 - gap and zero.length == gap,
              f"slot 0 starts in cycle {114 - gap} and is {gap} long")
    run.check(all(crossing.align_error == 0 for crossing in run.listed), "no alignment error")
    run.check(len(run.listed) >= 12, "12 slots after lock")
    return run


def run_align(zones):
    scenario = Scenario(zones, 106)
    rng = scenario.rng
    starts = scenario.starts
    words = random_weights(random.Random(1106))
    weight_set = harrier_model.WeightSet(tuple(words))

    def traffic():
        return random_crossing(rng, starts, busy=0.5)

    begin(scenario, traffic)
    load_and_swap(scenario, words, traffic)

    # Sector-0 beats that look like packet headers
    def header_like():
        crossing = busy_crossing(rng, starts)
        crossing[0] = [number_load(100)[0], swap_arm(0)[0], row_write(0, 3, 0)[0], number_load(5)[0],
                       0, number_load(7)[0], 0, number_load(9)[0]]
        return crossing

    for _ in range(2):
        scenario.send(header_like())
    cases = {}

    # Sector 0 slipped by one cycle, its beat 7 in slot cycle 8 a number load
    start = len(scenario.cycles)
    crossing = header_like()
    cases["slip"] = scenario.send([None] + crossing[1:])
    slipped = crossing[0][:7] + number_load(1000)
    for b in range(harrier_model.BEATS):
        scenario.set_sector(start + 1 + b, 0, slipped[b], 1, int(b == 0))
    scenario.send(traffic())
    scenario.send(traffic())

    # Sector 5: good first beat and zone-0 hits in stations 0 and 1, then a flag in cycle 4
    start = len(scenario.cycles)
    crossing = busy_crossing(rng, starts)
    crossing[5] = zone_with_candidate(rng, starts, 0, weight_set, stations=[0, 1])
    strays = crossing[5]
    cases["stray"] = scenario.send(crossing)
    scenario.set_sector(start + 4, 5, first=1)
    scenario.send(traffic())
    scenario.send(traffic())

    # Sector 9 one cycle early, its flag in the last cycle of the slot before
    scenario.send(traffic())
    start = len(scenario.cycles)
    crossing = busy_crossing(rng, starts)
    early = crossing[9]
    crossing[9] = None
    cases["early"] = scenario.send(crossing)
    for b in range(harrier_model.BEATS):
        scenario.set_sector(start - 1 + b, 9, early[b], 1, int(b == 0))
    scenario.send(traffic())
    scenario.send(traffic())

    # Sector 2 with no flag
    start = len(scenario.cycles)
    cases["missing"] = scenario.send(busy_crossing(rng, starts))
    scenario.set_sector(start, 2, first=0)
    scenario.send(traffic())
    scenario.send(traffic())

    # Sector 3 with its flag in a cycle whose in_valid is low
    start = len(scenario.cycles)
    cases["invalid"] = scenario.send(busy_crossing(rng, starts))
    scenario.set_sector(start, 3, data=rng.getrandbits(64), valid=0)
    scenario.send(traffic())
    scenario.send(traffic())

    # Sector-0 flag in its own window on a number-load beat, and a second load after it, both ignored
    start = len(scenario.cycles)
    cases["window0"] = scenario.send(traffic(), [None, None] + number_load(2000) + number_load(2500))
    scenario.set_sector(start + 10, 0, first=1)
    scenario.send(traffic())
    scenario.send(traffic())

    # Sector 11 flag in the window, with sector 11 beats there
    start = len(scenario.cycles)
    cases["window11"] = scenario.send(traffic())
    for offset in range(12, 16):
        scenario.set_sector(start + offset, 11, rng.getrandbits(64), 1, int(offset == 14))
    for _ in range(3):
        scenario.send(traffic())

    # No flag in any sector, each with a zone that would give a candidate
    start = len(scenario.cycles)
    unflagged = [zone_with_candidate(rng, starts, sector % zones, weight_set) for sector in range(SECTORS)]
    cases["unflagged"] = scenario.send(unflagged)
    for sector in range(SECTORS):
        scenario.set_sector(start, sector, first=0)
    scenario.send(traffic())
    scenario.send(traffic())
    tail(scenario)

    run = Run("align", scenario)
    slots = sorted(crossing.slot for crossing in run.listed)
    numbers = [run.crossing(slot).number for slot in slots]
    run.check(numbers == list(range(len(numbers))), "crossing numbers count on")
    run.check(all(run.crossing(slot).active_set == 1 for slot in slots if slot >= 48), "set 1 stays active")

    def bit_set_in(slot, sector):
        return (not run.crossing(slot - 1).align_error >> sector & 1) and run.crossing(slot).align_error >> sector & 1

    run.check(bit_set_in(cases["slip"], 0), "sector 0 slip")
    run.check(0 not in sectors_with_candidates(run.crossing(cases["slip"])), "slipped sector 0 gives no candidate")
    run.check(bit_set_in(cases["stray"], 5), "sector 5 stray flag")
    run.check(5 not in sectors_with_candidates(run.crossing(cases["stray"])), "sector 5 gives no candidate")
    run.check(harrier_model.tile_candidates(strays, starts, weight_set), "sector 5 would give a candidate if accepted")
    run.check(bit_set_in(cases["early"] - 1, 9), "sector 9 early flag belongs to the slot before")
    run.check(9 not in sectors_with_candidates(run.crossing(cases["early"])), "sector 9 gives no candidate")
    run.check(bit_set_in(cases["missing"], 2), "sector 2 missing flag")
    run.check(bit_set_in(cases["invalid"], 3), "sector 3 flag with in_valid low")
    run.check(bit_set_in(cases["window11"], 11), "sector 11 flag in the window")
    run.check(run.crossing(cases["unflagged"]).align_error == 0xFFF, "every sector without its flag")
    run.check(not has_candidates(run.crossing(cases["unflagged"])), "unflagged sectors give no candidate")
    run.check(all(crossing.config_error == 0 for crossing in run.listed), "no configuration error")
    return run


def run_packet(zones):
    scenario = Scenario(zones, 107)
    rng = scenario.rng
    starts = scenario.starts
    words = random_weights(random.Random(1107))

    def traffic():
        return random_crossing(rng, starts, busy=0.5)

    # Load with invalid cycles inside packets, then a row write and a load in one window
    begin(scenario, traffic)
    load_and_swap(scenario, words, traffic, gaps=2)
    scenario.send(traffic(), number_load(3449))
    scenario.send(traffic(), with_gaps(rng, row_write(0, 4, rng.getrandbits(256)), 3) + [None] + number_load(3452),
                  junk=True)

    # Unknown tag, then beats that look like a swap arm and a number load
    unknown = scenario.send(traffic(), [5 << 60] + swap_arm(0) + number_load(100) + swap_arm(0) + number_load(200))
    for _ in range(3):
        scenario.send(traffic())
    scenario.send(traffic(), reset=(14, 5))
    cases = {}

    def segment(name, config):
        """After a reset: junk in the two slots before lock, then set 1 at crossing 3449, then the case."""
        scenario.send(traffic(), number_load(1000) + swap_arm(0))
        scenario.send(traffic(), number_load(1001) + swap_arm(0))
        cases[name] = (scenario.epoch, scenario.send(traffic(), number_load(3449) + swap_arm(1)) + 1)
        if callable(config):
            config = config(scenario.next_length - harrier_model.BEATS)
        scenario.send(traffic(), config)
        for _ in range(3):
            scenario.send(traffic())
        scenario.send(traffic(), reset=(14, 5))

    # Memory 3, whose data beats look like a swap arm and number loads, then a good load
    segment("memory3", row_write(3, 2, 0)[:1] + swap_arm(0) + number_load(7) + swap_arm(0) + number_load(8)
            + number_load(3460))
    segment("number", number_load(3600))
    segment("second", row_write(0, 1, rng.getrandbits(256)) + row_write(1, 2, rng.getrandbits(256))
            + number_load(3500))
    segment("cut", lambda window: [None] * (window - 3) + row_write(2, 9, rng.getrandbits(256))[:3])
    segment("flag", row_write(2, 9, rng.getrandbits(256))[:3] + [0] + row_write(2, 9, 0)[3:] + number_load(100))
    segment("zero", [0] + number_load(3000))
    scenario.send(traffic())
    for _ in range(3):
        scenario.send(traffic())
    tail(scenario)

    # The sector-0 flag of the "flag" case sits in its fourth window cycle.
    epoch, slot = cases["flag"]
    scenario.set_sector(scenario.slot_starts[(epoch, slot)] + 11, 0, first=1)

    run = Run("packet", scenario)
    run.check(run.crossing(49).number == 3449 and run.crossing(50).number == 3452,
              "loads with invalid cycles take effect")
    before, case, after = (run.crossing(unknown + offset) for offset in (-1, 0, 1))
    run.check(not before.config_error and case.config_error, "unknown tag sets the error in its slot")
    run.check(after.number == case.number + 1 and after.active_set == 1 and not after.swap, "beats after it ignored")

    expected_next = {"memory3": 3460, "number": 3450, "second": 3500, "cut": 3450, "flag": 3450, "zero": 3450}
    for name, (epoch, slot) in cases.items():
        setup, case, after = (run.crossing(slot + offset, epoch) for offset in (-1, 0, 1))
        run.check(setup.number == 0 and setup.config_error == 0, f"{name}: junk before lock is ignored")
        run.check(case.number == 3449 and case.weights_valid and case.active_set == 1, f"{name}: set 1 at 3449")
        run.check(case.config_error == 1, f"{name}: error in the case slot")
        run.check(after.number == expected_next[name], f"{name}: next crossing {after.number}")
        run.check(after.active_set == 1 and not after.swap and not case.swap, f"{name}: no swap")
    epoch, slot = cases["flag"]
    run.check(run.crossing(slot, epoch).align_error == 1, "flag case sets sector 0's alignment bit")
    return run


def run_gap(zones):
    scenario = Scenario(zones, 108)
    rng = scenario.rng
    starts = scenario.starts
    words = random_weights(random.Random(1108))

    # Layer-3 neuron 7 takes the layer-2 outputs of one hit pattern as its
    # weights, so that this pattern scores the top quality of 32
    full_row = 7
    full_hits = zone_hits(random.Random(2108), 0, [0, 2])
    full_bits = harrier_model.zone_inputs(beats_from_hits(full_hits), [0])[0]
    plain = harrier_model.WeightSet(tuple(words))
    layer1 = harrier_model.threshold_layer(full_bits, plain.layer1, MASK128)
    layer2 = harrier_model.threshold_layer(layer1, plain.layer2, MASK64)
    index = 2 * harrier_model.ROWS + full_row
    words[index] = words[index] & ~(harrier_model.MASK32 << 128) | layer2 << 128
    weight_set = harrier_model.WeightSet(tuple(words))

    def traffic():
        return random_crossing(rng, starts)

    def lone(sector, zone):
        crossing = empty_crossing()
        crossing[sector] = zone_with_candidate(rng, starts, zone, weight_set)
        return crossing

    begin(scenario, traffic)
    load_and_swap(scenario, words, traffic, gaps=1)
    scenario.send(traffic(), number_load(3556))

    # 3556 to 3563, then crossings 0 to 8 after the wrap
    scenario.send(busy_crossing(rng, starts))
    scenario.send(busy_crossing(rng, starts))
    for _ in range(6):
        scenario.send(empty_crossing())
    scenario.send(lone(4, 0))
    for _ in range(4):
        scenario.send(empty_crossing())
    scenario.send(lone(11, zones - 1))
    scenario.send(traffic())
    scenario.send(traffic(), number_load(1000))
    scenario.send(traffic())
    scenario.send(traffic(), number_load(3563))
    scenario.send(busy_crossing(rng, starts))
    for _ in range(3):
        scenario.send(traffic())

    # Sector 6 with the pattern in its first and last zones, a tie at quality 32
    full = empty_crossing()
    full[6] = beats_from_hits([(station, starts[zone] + column) for zone in (0, zones - 1)
                               for station, column in full_hits])
    full_slot = scenario.send(full)
    scenario.send(traffic())

    # Every hit place of every sector, each one needed for the beat that follows
    sweep, ranked, missed = bitmap_sweep(rng, starts, weight_set)
    sweep_slots = [scenario.send(crossing) for crossing in sweep]
    tail(scenario)

    run = Run("gap", scenario)
    run.check(run.crossing(full_slot).sector_candidates[6] == [(full_row, 32, 0), (full_row, 32, zones - 1)],
              "sector 6 gives two candidates of quality 32")
    run.check(missed == 0, f"{missed} hit places are never shown in the sweep")
    run.check(all(run.crossing(slot).candidates == expected for slot, expected in zip(sweep_slots, ranked)),
              "the sweep's beats are the ones that it was built for")
    numbers = [crossing.number for crossing in run.listed if crossing.slot >= 49]
    expected = list(range(3556, 3564)) + list(range(0, 8)) + [1000, 1001, 3563] + list(range(0, len(numbers) - 19))
    run.check(numbers == expected, f"crossing numbers {numbers}")
    by_slot = {crossing.slot: crossing for crossing in run.listed}
    wrap = 49 + 8
    run.check(all(by_slot[slot].busy_zones == 0 for slot in range(wrap - 6, wrap)), "empty train before 0")
    run.check(by_slot[wrap].busy_zones == 1 and has_candidates(by_slot[wrap]), "crossing 0 has one busy zone")
    run.check(by_slot[wrap + 5].busy_zones == 1 and has_candidates(by_slot[wrap + 5]), "crossing 5 after four empty")
    run.check(all(crossing.weights_valid and not crossing.swap for crossing in run.listed if crossing.slot >= 48),
              "set 1 stays in use")
    return run


RUNS = (
    ("workload", run_workload),
    ("idle", run_idle),
    ("quarter", run_quarter),
    ("swap", run_swap),
    ("reset_mid", run_reset_mid),
    ("reset_phase26", lambda zones: run_reset_phase("reset_phase26", zones, 109, 26)),
    ("reset_phase27", lambda zones: run_reset_phase("reset_phase27", zones, 110, 27)),
    ("align", run_align),
    ("packet", run_packet),
    ("gap", run_gap),
)


# Output

def write_run(run, folder):
    base = os.path.join(folder, run.name)
    with open(base + ".stim", "w") as handle:
        handle.writelines(harrier_model.stim_line(*cycle) + "\n" for cycle in run.stimulus)
    with open(base + ".beats", "w") as handle:
        handle.writelines(harrier_model.beat_line(data, last_cycle) + "\n" for data, last_cycle in run.beats)
    with open(base + ".len", "w") as handle:
        for value in (len(run.stimulus), len(run.beats), run.window[0], run.window[1]):
            handle.write(format(value, "08x") + "\n")

    # Read back through the model's own parser
    beats, _ = harrier_model.simulate(harrier_model.read_stim(base + ".stim"), run.scenario.zones)
    run.check(beats == run.beats, "the written stimulus gives other beats")


def summary(run, zones):
    first, last = run.window
    window = [crossing for crossing in run.listed if first <= crossing.start <= last]
    busy = sum(crossing.busy_zones for crossing in window)
    occupancy = 100.0 * busy / max(1, len(window) * SECTORS * zones)
    with_candidates = sum(1 for crossing in run.listed if has_candidates(crossing))
    return (f"{run.name:14s} {len(run.stimulus):5d} cycles {len(run.beats):4d} beats "
            f"{with_candidates:4d} with candidates  window {first}-{last} occupancy {occupancy:5.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors of every run.")
    parser.add_argument("--zones", type=int, default=4)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*", help="names of the runs to write")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name, build in RUNS:
        if arguments.only and name not in arguments.only:
            continue
        run = build(arguments.zones)
        write_run(run, arguments.out)
        print(summary(run, arguments.zones))
    return 0


if __name__ == "__main__":
    sys.exit(main())

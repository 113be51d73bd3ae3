#!/usr/bin/env python3
"""Hold buffers behind the tile's wt_* pins and in the whole block."""

import argparse
import re
import sys

from common import read_block

BUFFER = re.compile(r"^(BUF|HB)[^_]*_ASAP7")
TILES = 12
FIELDS = (
    ("layer 1 weights", 0, 512),
    ("layer 2 weights", 512, 640),
    ("layer 3 weights", 640, 672),
    ("layer 1 thresholds", 672, 708),
    ("layer 2 thresholds", 708, 726),
)
PINS = 726 + 4 + 1 + 3

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--tile", default="build/harrier_tile/8_final.odb")
parser.add_argument("--top", default="build/harrier_top/8_final.odb")
arguments = parser.parse_args()


def area(block, insts):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in insts) / block.getDbUnitsPerMicron() ** 2


def field(name):
    match = re.fullmatch(r"wt_data\[(\d+)\]", name)
    if not match:
        return re.sub(r"\[\d+\]$", "", name)
    bit = int(match[1])
    return next(title for title, low, high in FIELDS if low <= bit < high)


# Buffers from a pin to its first loads that are not buffers
def fanout_buffers(net):
    found = []
    nets = [net]
    while nets:
        for iterm in nets.pop().getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not BUFFER.match(inst.getMaster().getName()):
                continue
            found.append(inst)
            nets += [term.getNet() for term in inst.getITerms()
                     if term.isOutputSignal() and term.getNet() is not None]
    return found


def hold_cells(block):
    return [inst for inst in block.getInsts() if inst.getName().startswith("hold")]


tile = read_block(arguments.tile)
top = read_block(arguments.top)
if tile is None or top is None:
    print(f"HOLD FAIL no readable database ({arguments.tile}, {arguments.top})")
    sys.exit(1)

counts = {}
chains = [0, 0, 0, 0]
pins = 0
for bterm in tile.getBTerms():
    name = bterm.getName()
    if not name.startswith("wt_"):
        continue
    pins += 1
    if bterm.getNet() is None:
        print(f"HOLD FAIL {name} has no net")
        sys.exit(1)
    buffers = fanout_buffers(bterm.getNet())
    entry = counts.setdefault(field(name), {"pins": 0, "hold": [], "other": []})
    entry["pins"] += 1
    if name.startswith("wt_data"):
        held = sum(inst.getName().startswith("hold") for inst in buffers)
        chains[min(held, 3)] += 1
    for inst in buffers:
        entry["hold" if inst.getName().startswith("hold") else "other"].append(inst)
if pins != PINS:
    print(f"HOLD FAIL the tile has {pins} wt_* pins, not {PINS}")
    sys.exit(1)

print(f"{'field':<20} {'pins':>5} {'hold':>6} {'um2':>8} {'per pin':>8} {'other buffers':>14}")
total = []
for name in [title for title, _, _ in FIELDS] + ["wt_row", "wt_valid", "wt_en"]:
    entry = counts[name]
    total += entry["hold"]
    print(f"{name:<20} {entry['pins']:>5} {len(entry['hold']):>6} {area(tile, entry['hold']):>8.2f} "
          f"{len(entry['hold']) / entry['pins']:>8.2f} {len(entry['other']):>14}")
data = [inst for title, _, _ in FIELDS for inst in counts[title]["hold"]]
print(f"{'wt_data':<20} {726:>5} {len(data):>6} {area(tile, data):>8.2f}")
print(f"{'wt_*':<20} {pins:>5} {len(total):>6} {area(tile, total):>8.2f}")
print("wt_data pins with 0, 1, 2, 3 or more hold buffers: " + ", ".join(map(str, chains)))

tile_hold = hold_cells(tile)
top_hold = hold_cells(top)
print()
print(f"{'level':<20} {'hold':>6} {'um2':>8}")
print(f"{'tile':<20} {len(tile_hold):>6} {area(tile, tile_hold):>8.2f}")
print(f"{'top':<20} {len(top_hold):>6} {area(top, top_hold):>8.2f}")
print(f"{'block':<20} {TILES * len(tile_hold) + len(top_hold):>6} "
      f"{TILES * area(tile, tile_hold) + area(top, top_hold):>8.2f}")
print(f"{'wt_* in the block':<20} {TILES * len(total):>6} {TILES * area(tile, total):>8.2f}")
print(f"HOLD COUNTED {len(total)} of the tile's {len(tile_hold)} hold buffers behind its wt_* pins")

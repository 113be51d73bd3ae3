#!/usr/bin/env python3
"""Channel widths of the top between tiles, and between tiles and a spine region."""

import argparse

from common import Results, latest_database, read_block

LIMIT = 12.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("database", nargs="?", help="top database, by default its latest stage")
arguments = parser.parse_args()
results = Results()

path = arguments.database or latest_database("harrier_top", ["[2-9]_*"])
block = read_block(path)
if not block:
    results.missing("channels harrier_top", f"no readable top database ({path})")
    results.finish()

micron = block.getDbUnitsPerMicron()
tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "harrier_tile"),
               key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
print(f"{len(tiles)} harrier_tile instances")
if not tiles:
    results.missing("channels harrier_top", "no harrier_tile instances")
    results.finish()


def name(inst):
    return inst.getName().replace("\\", "")


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) > max(low_a, low_b)


# Tile rows
# Each tile is paired with the nearest tile above it in its column.
for lower in tiles:
    box = lower.getBBox()
    above = [other for other in tiles if other is not lower
             and overlap(box.xMin(), box.xMax(), other.getBBox().xMin(), other.getBBox().xMax())
             and other.getBBox().yMin() >= box.yMin()]
    if not above:
        continue
    upper = min(above, key=lambda other: other.getBBox().yMin())
    gap = (upper.getBBox().yMin() - box.yMax()) / micron
    results.figure(f"channel {name(lower)} to {name(upper)}", f"{gap:.2f}", LIMIT, "um",
                   0 <= gap <= LIMIT)

# Spine region
regions = [(region.getName(), box) for region in block.getRegions() for box in region.getBoundaries()]
if not regions:
    print("no placement region is defined, so there is no spine region to measure")
for region_name, region in regions:
    for tile in tiles:
        box = tile.getBBox()
        if not overlap(box.yMin(), box.yMax(), region.yMin(), region.yMax()):
            continue
        gap = max(region.xMin() - box.xMax(), box.xMin() - region.xMax()) / micron
        results.figure(f"channel {name(tile)} to region {region_name}", f"{gap:.2f}", LIMIT, "um",
                       0 <= gap <= LIMIT)

results.finish()

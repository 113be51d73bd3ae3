#!/usr/bin/env python3
"""Tile utilization: standard-cell area over core area, taps and fill left out."""

import argparse
import pathlib

from common import Results, latest_database, read_block, standard_cells

LIMIT = 58.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("database", nargs="?", help="tile database, by default its final or placed one")
arguments = parser.parse_args()
results = Results()

path = arguments.database or latest_database("harrier_tile", ["3_place", "8_final"])
block = read_block(path)
if not block:
    results.missing("utilization harrier_tile", f"no readable tile database ({path})")
    results.finish()

square = block.getDbUnitsPerMicron() ** 2
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in standard_cells(block)) / square
core_area = block.getCoreArea().area() / square
print(f"cell area {cell_area:.1f} um2, core area {core_area:.1f} um2")
value = 100.0 * cell_area / core_area if core_area else 0.0
results.figure(f"utilization harrier_tile ({pathlib.Path(path).name})", f"{value:.1f}", LIMIT, "%",
               core_area > 0 and cell_area > 0 and value <= LIMIT)
results.finish()

#!/usr/bin/env python3
"""SLVT share of the standard cells per partition and over the whole design."""

import argparse
import re

from common import Results, latest_database, read_block, standard_cells

LIMIT = 25.0
STAGES = ["3_place", "8_final"]


def flavour_counts(block):
    cells = 0
    slvt = 0
    for inst in standard_cells(block):
        cells += 1
        slvt += bool(re.search(r"_SL$", inst.getMaster().getName()))
    return cells, slvt


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 0.0


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--tile", help="tile database, by default its final or placed one")
parser.add_argument("--top", help="top database, by default its final or placed one")
arguments = parser.parse_args()
results = Results()

tile = read_block(arguments.tile or latest_database("harrier_tile", STAGES))
top = read_block(arguments.top or latest_database("harrier_top", STAGES))

if tile:
    tile_cells, tile_slvt = flavour_counts(tile)
    print(f"harrier_tile: {tile_slvt} SLVT of {tile_cells} cells")
    results.figure("slvt_share harrier_tile", f"{share(tile_slvt, tile_cells):.1f}", LIMIT, "%",
                   tile_cells > 0 and share(tile_slvt, tile_cells) <= LIMIT)
else:
    results.missing("slvt_share harrier_tile", "no readable placed or final tile database")

if top:
    top_cells, top_slvt = flavour_counts(top)
    tiles = sum(inst.getMaster().getName() == "harrier_tile" for inst in top.getInsts())
    print(f"harrier_top: {top_slvt} SLVT of {top_cells} cells of its own, {tiles} tile instances")
    results.figure("slvt_share harrier_top own cells", f"{share(top_slvt, top_cells):.1f}", LIMIT, "%",
                   top_cells > 0 and share(top_slvt, top_cells) <= LIMIT)
else:
    results.missing("slvt_share harrier_top own cells", "no readable placed or final top database")

# The total counts every tile instance with the tile's own figures.
if tile and top:
    cells = tiles * tile_cells + top_cells
    slvt = tiles * tile_slvt + top_slvt
    results.figure(f"slvt_share total ({tiles} tiles and top)", f"{share(slvt, cells):.1f}", LIMIT, "%",
                   tiles > 0 and share(slvt, cells) <= LIMIT)
else:
    results.missing("slvt_share total", "needs both databases")

results.finish()

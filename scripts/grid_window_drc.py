# Supply grid from M4 to M9 in a few windows of a DEF, through the kit's KLayout deck, run as:
#   klayout -b -r scripts/grid_window_drc.py -rd platform=DIR -rd def_file=FILE \
#     -rd lefs="LEF ..." -rd windows="X0,Y0,X1,Y1 ..." -rd out=FOLDER
# Macro pins on M4 and M5 are drawn as metal, since the stacks land on them. Markers of
# rules on M4 and above are printed, and those of the kit's rules that stock blocks break
# too are only counted.

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import pya

LAYERS = {"M4": 40, "V4": 45, "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90}
PIN_DATATYPE = 251
STOCK = re.compile(r"^(V\d\.M\d\.AUX\.2|M[4-7]\.S\.[345]|M[89]\.(S\.[3678]|W\.[234])|V8\.M8\.EN\.1|V8\.M9\.EN\.2|M5\.W\.2)$")
GRID_RULE = re.compile(r"^(V[4-8]|M[4-9])\.")


def cut_window(platform, def_file, lef_files, box, path):
    technology = pya.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_files]
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    window = pya.Layout()
    window.dbu = layout.dbu
    cell = window.create_cell(top.name)
    near = pya.DBox(*box).enlarged(2.0, 2.0).to_itype(layout.dbu)
    for name, number in LAYERS.items():
        target = cell.shapes(window.layer(number, 0))
        for datatype in (0, PIN_DATATYPE):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            if datatype == PIN_DATATYPE and name not in ("M4", "M5"):
                continue
            # whole shapes, so that no cut edge reads as a fault
            target.insert(pya.Region(top.begin_shapes_rec_touching(index, near)))
    window.write(path)


def run_deck(platform, gds, report, folder):
    text = ElementTree.parse(f"{platform}/drc/asap7.lydrc").findtext("text")
    text = re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
    deck = os.path.join(folder, "deck.drc")
    with open(deck, "w") as handle:
        handle.write(text + '\nputs "DECK FINISHED"\n')
    result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                            capture_output=True, text=True)
    if "DECK FINISHED" not in result.stdout:
        print(result.stdout[-2000:], result.stderr[-2000:])
        raise RuntimeError(f"the deck did not finish on {gds}")


def extent(value):
    for test, get in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"), ("is_edge", "edge")):
        if getattr(value, test)():
            return getattr(value, get)().bbox()
    return None


def markers(report, box):
    window = pya.DBox(*box)
    database = pya.ReportDatabase("")
    database.load(report)
    found = {}
    for item in database.each_item():
        places = [extent(value) for value in item.each_value()]
        if not any(place is not None and place.touches(window) for place in places):
            continue
        rule = database.category_by_id(item.category_id()).name().strip("'").split(" :")[0].strip()
        # the deck runs some names twice into one
        if rule[:len(rule) // 2] * 2 == rule:
            rule = rule[:len(rule) // 2]
        found[rule] = found.get(rule, 0) + 1
    return found


def main():
    folder = os.path.abspath(out)  # noqa: F821
    os.makedirs(folder, exist_ok=True)
    failed = 0
    for number, text in enumerate(windows.split()):  # noqa: F821
        box = [float(value) for value in text.split(",")]
        gds = os.path.join(folder, f"window{number}.gds")
        report = os.path.join(folder, f"window{number}.lyrdb")
        cut_window(platform, def_file, lefs.split(), box, gds)  # noqa: F821
        run_deck(platform, gds, report, folder)  # noqa: F821
        found = {rule: count for rule, count in markers(report, box).items() if GRID_RULE.match(rule)}
        judged = {rule: count for rule, count in found.items() if not STOCK.match(rule)}
        stock = sum(count for rule, count in found.items() if STOCK.match(rule))
        listing = ", ".join(f"{rule} {count}" for rule, count in sorted(judged.items())) or "none"
        print(f"window {text}: {listing}; {stock} markers in stock rules")
        failed += sum(judged.values())
    print(f"GRID DRC {'FAIL' if failed else 'PASS'}: {failed} markers outside the stock rules")
    return 1 if failed else 0


sys.exit(main())

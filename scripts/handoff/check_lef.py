#!/usr/bin/env python3
"""Block LEF of harrier_top against the final database's pins and the streamed GDS."""

import argparse
import re
import sys

import klayout.db as kdb

# GDS layer numbers of the kit's metals; pins have datatype 251, labels 2
METAL_LAYERS = {f"M{index}": number for index, number in
                enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), start=1)}
PIN_TYPE = 251
LABEL_TYPE = 2
SIDES = ("north", "south", "east", "west")


def read_lef(path, cell):
    macro = {"pins": {}, "obs": {}}
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "rects": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "END" and len(words) > 1 and pin is not None and section == "pin" \
                    and words[1] in macro["pins"]:
                section = None
            elif key == "END" and len(words) == 1 and section == "obs":
                section = None
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                rect = tuple(round(float(value) * 1000) for value in words[1:5])
                if section == "pin":
                    pin["rects"].append((layer, rect))
                elif section == "obs":
                    macro["obs"].setdefault(layer, []).append(rect)
    if macro.get("name") != cell:
        raise SystemExit(f"{path} holds no macro {cell}")
    return macro


def read_database_pins(path):
    database = {"pins": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "units":
                database["units"] = int(words[1])
            elif words[0] == "die":
                database["die"] = tuple(int(value) for value in words[1:5])
            elif words[0] == "design":
                database["design"] = words[1]
            elif words[0] == "pin":
                database["pins"][words[1]] = {"direction": words[2], "use": words[3], "rects": []}
            elif words[0] == "box":
                database["pins"][words[1]]["rects"].append(
                    (words[2], tuple(int(value) for value in words[3:7])))
    if database.get("units") != 1000:
        raise SystemExit(f"{path}: expected 1000 database units a micron, not {database.get('units')}")
    return database


def read_pin_rules(path):
    # pin_rules and the supply layer from the level's flow settings
    with open(path) as handle:
        text = handle.read()
    rules = re.search(r"^set pin_rules \{(.*)\}", text, re.M)
    supply = re.search(r"^set top_supply_layer (\S+)", text, re.M)
    if not rules or not supply:
        raise SystemExit(f"{path} sets no pin_rules or top_supply_layer")
    words = rules.group(1).split()
    return [tuple(words[index:index + 3]) for index in range(0, len(words), 3)], supply.group(1)


def rule_for(name, rules):
    base = name.split("[")[0]
    for pattern, side, layer in rules:
        if re.fullmatch(pattern.replace("*", ".*"), base):
            return side, layer
    return None, None


def touches(rect, side, die):
    left, bottom, right, top = rect
    return {"west": left == die[0], "east": right == die[2],
            "south": bottom == die[1], "north": top == die[3]}[side]


def gds_pins(layout, top):
    # Pin boxes and labels of the top cell, with GDS coordinates in nm
    scale = round(layout.dbu * 1000 * 1000) / 1000
    boxes = {}
    labels = {}
    for name, number in METAL_LAYERS.items():
        pin_index = layout.find_layer(number, PIN_TYPE)
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                box = shape.bbox()
                boxes.setdefault(name, set()).add(tuple(round(value * scale) for value in
                                                        (box.left, box.bottom, box.right, box.top)))
        label_index = layout.find_layer(number, LABEL_TYPE)
        if label_index is not None:
            for shape in top.shapes(label_index).each(kdb.Shapes.STexts):
                text = shape.text
                labels.setdefault(text.string, []).append(
                    (name, round(text.x * scale), round(text.y * scale)))
    return boxes, labels


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="pin dump of the final database")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--setup", required=True, help="the level's flow settings, for pin_rules")
    parser.add_argument("--cell", default="harrier_top")
    parser.add_argument("--block", default="harrier_tile", help="hardened block that the GDS holds")
    parser.add_argument("--block-gds", help="the block's own GDS, which the top must hold unchanged")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    lef = read_lef(args.lef, args.cell)
    database = read_database_pins(args.pins)
    rules, supply_layer = read_pin_rules(args.setup)
    die = database["die"]
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.cell)
    if top is None:
        raise SystemExit(f"{args.gds} has no cell {args.cell}")

    # Outline
    size = tuple(round(value * 1000) for value in lef["size"])
    if die[0:2] != (0, 0) or size != (die[2], die[3]):
        fail(f"LEF size {lef['size']} differs from the database's die {die}")
    scale = round(layout.dbu * 1000 * 1000) / 1000
    box = top.bbox()
    gds_outline = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    if gds_outline != die:
        fail(f"GDS extent {gds_outline} differs from the database's die {die}")

    # Names
    lef_names = set(lef["pins"])
    database_names = set(database["pins"])
    for name in sorted(database_names - lef_names):
        fail(f"{name} is a database pin but not in the LEF")
    for name in sorted(lef_names - database_names):
        fail(f"{name} is in the LEF but not a database pin")

    # Signal pins: shapes, edge, layer, direction
    boxes, labels = gds_pins(layout, top)
    signals = 0
    for name in sorted(lef_names & database_names, key=lambda text: (len(text), text)):
        lef_pin = lef["pins"][name]
        database_pin = database["pins"][name]
        if lef_pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        if lef_pin["direction"] != database_pin["direction"]:
            fail(f"{name}: LEF direction {lef_pin['direction']}, database {database_pin['direction']}")
        if sorted(lef_pin["rects"]) != sorted(database_pin["rects"]):
            fail(f"{name}: LEF shapes {lef_pin['rects']} differ from the database's {database_pin['rects']}")
        side, layer = rule_for(name, rules)
        if side is None:
            fail(f"{name} matches no pin rule of {args.setup}")
            continue
        for rect_layer, rect in lef_pin["rects"]:
            if rect_layer != layer:
                fail(f"{name} is on {rect_layer}, its rule says {layer}")
            if not touches(rect, side, die):
                fail(f"{name} at {rect} is not on the {side} edge")
            if rect not in boxes.get(rect_layer, set()):
                fail(f"{name}: the GDS has no {rect_layer} pin shape at {rect}")
            if not any(label_layer == rect_layer and inside((x, y), rect)
                       for label_layer, x, y in labels.get(name, [])):
                fail(f"{name}: the GDS has no {rect_layer} label inside {rect}")

    # Supply pins
    supplies = [name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if sorted(supplies) != ["VDD", "VSS"]:
        fail(f"the LEF's supply pins are {sorted(supplies)}, not VDD and VSS")
    supply_rects = set()
    for name in supplies:
        lef_rects = lef["pins"][name]["rects"]
        if not lef_rects or any(layer != supply_layer for layer, _ in lef_rects):
            fail(f"{name} has shapes off {supply_layer} or none")
        database_rects = [entry for entry in database["pins"].get(name, {"rects": []})["rects"]
                          if entry[0] == supply_layer]
        if sorted(lef_rects) != sorted(database_rects):
            fail(f"{name}: the LEF's {supply_layer} shapes differ from the database's")
        for _, rect in lef_rects:
            supply_rects.add(rect)
            if rect not in boxes.get(supply_layer, set()):
                fail(f"{name}: the GDS has no {supply_layer} pin shape at {rect}")
        if not any(label_layer == supply_layer for label_layer, _, _ in labels.get(name, [])):
            fail(f"{name}: the GDS has no {supply_layer} label")

    # Obstructions
    # Every metal that the layout uses below the supply layer is obstructed over the outline.
    # On the supply layer itself every shape must be a supply pin.
    supply_number = METAL_LAYERS[supply_layer]
    used = set()
    for name, number in METAL_LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            used.add(name)
    for name in sorted(used, key=lambda text: int(text[1:])):
        if name == supply_layer:
            continue
        if (0, 0, die[2], die[3]) not in lef["obs"].get(name, []):
            fail(f"the layout uses {name}, which the LEF does not obstruct over the outline")
    for name in lef["obs"]:
        if name in METAL_LAYERS and METAL_LAYERS[name] >= supply_number:
            fail(f"the LEF obstructs {name}, where the chip connects the supplies")
    index = layout.find_layer(supply_number, 0)
    strays = 0
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape_box = iterator.shape().bbox().transformed(iterator.trans())
            rect = tuple(round(value * scale) for value in
                         (shape_box.left, shape_box.bottom, shape_box.right, shape_box.top))
            if not any(inside(rect[0:2], pin) and inside(rect[2:4], pin) for pin in supply_rects):
                strays += 1
            iterator.next()
    if strays:
        fail(f"{strays} {supply_layer} shapes of the GDS lie outside the supply pins")

    # The hardened block inside the top
    block = layout.cell(args.block)
    placed = 0
    if block is None or block.is_empty():
        fail(f"the GDS holds no layout of {args.block}")
    else:
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index()
                     for _ in range(instance.size()))
        if args.block_gds:
            # Own shapes per layer and instances of the block's cell, in both files
            own = kdb.Layout()
            own.read(args.block_gds)
            own_cell = own.cell(args.block)
            if own_cell is None:
                fail(f"{args.block_gds} has no cell {args.block}")
            else:
                for layer_index in own.layer_indexes():
                    info = own.get_info(layer_index)
                    other = layout.find_layer(info.layer, info.datatype)
                    own_count = own_cell.shapes(layer_index).size()
                    top_count = 0 if other is None else block.shapes(other).size()
                    if own_count != top_count:
                        fail(f"{args.block} in the top GDS has {top_count} shapes on {info}, "
                             f"its own GDS {own_count}")
                if own_cell.child_instances() != block.child_instances():
                    fail(f"{args.block} in the top GDS has {block.child_instances()} instances, "
                         f"its own GDS {own_cell.child_instances()}")

    print(f"{signals} signal pins and {len(supplies)} supply pins compared; "
          f"metals used {' '.join(sorted(used, key=lambda text: int(text[1:])))}; "
          f"{placed} placements of {args.block}")
    if failures:
        print(f"LEF FAIL {len(failures)} findings")
        return 1
    print("LEF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Verilog module that holds one instance of a Liberty cell, with the cell's signal pins as its ports."""

import argparse
import re
import sys


def cell_pins(text, cell):
    # Top-level pins and buses of the cell, with direction and width
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not match:
        raise SystemExit(f"the Liberty file has no cell {cell}")
    widths = {}
    for name, body in re.findall(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        low = re.search(r'bit_to\s*:\s*(\d+)', body)
        high = re.search(r'bit_from\s*:\s*(\d+)', body)
        widths[name] = (int(high.group(1)), int(low.group(1)))

    pins = []
    position = match.end()
    body_depth = 1
    depth = body_depth
    pattern = re.compile(r'(\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{)|\{|\}')
    current = None
    while depth > 0:
        token = pattern.search(text, position)
        if token is None:
            raise SystemExit(f"cell {cell} is not closed")
        position = token.end()
        if token.group(1):
            if depth == body_depth:
                current = {"kind": token.group(2), "name": token.group(3), "start": position}
            depth += 1
        elif token.group(0) == "{":
            depth += 1
        else:
            depth -= 1
            if depth == body_depth and current is not None:
                group = text[current["start"]:token.start()]
                direction = re.search(r'^\s*direction\s*:\s*(\w+)', group, re.M)
                entry = {"name": current["name"], "direction": direction.group(1) if direction else None}
                if current["kind"] == "bus":
                    bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', group)
                    if not bus_type or bus_type.group(1) not in widths:
                        raise SystemExit(f"bus {current['name']} has no known bus_type")
                    entry["range"] = widths[bus_type.group(1)]
                pins.append(entry)
                current = None
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("cell")
    parser.add_argument("module")
    parser.add_argument("out")
    parser.add_argument("--skip", nargs="*", default=["VDD", "VSS"])
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = handle.read()
    pins = [pin for pin in cell_pins(text, args.cell) if pin["name"] not in args.skip]
    if not pins:
        raise SystemExit(f"cell {args.cell} has no signal pins")

    lines = [f"module {args.module} ({', '.join(pin['name'] for pin in pins)});"]
    for pin in pins:
        if pin["direction"] not in ("input", "output"):
            raise SystemExit(f"pin {pin['name']} has direction {pin['direction']}")
        width = " [%d:%d]" % pin["range"] if "range" in pin else ""
        lines.append(f"  {pin['direction']}{width} {pin['name']};")
    connections = ", ".join(f".{pin['name']}({pin['name']})" for pin in pins)
    lines.append(f"  {args.cell} u_block ({connections});")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(pins)} ports of {args.cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Four-state simulation models of the ASAP7 cells in every flavour, written to build/."""

import argparse
import os
import pathlib
import re

PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
FLAVOURS = ("R", "L", "SL")

# The kit's models have zero delay throughout. A flop or latch output that
# changed in the same step as its clock would race the gated clocks, which
# arrive a few delta cycles later, so every storage output gets 10 ps.
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)
PRIMITIVE = re.compile(r"^primitive (\w+).*?^endprimitive\s*", re.MULTILINE | re.DOTALL)


def write_models(target):
    sources = sorted((PLATFORM / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        raise SystemExit(f"no RVT cell models under {PLATFORM}/verilog/stdcell")
    text = "\n".join(source.read_text() for source in sources)
    text = STORAGE_OUTPUT.sub(r"\1buf #0.01 (\2, \3);", text)

    # Several files carry the same primitives, which are kept once. The other
    # flavours share the RVT function.
    primitives = {}
    for match in PRIMITIVE.finditer(text):
        primitives.setdefault(match.group(1), match.group(0))
    cells = PRIMITIVE.sub("", text)
    parts = ["`timescale 1ns/10ps", *primitives.values()]
    for flavour in FLAVOURS:
        parts.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", cells))

    target = pathlib.Path(target)
    target.parent.mkdir(parents=True, exist_ok=True)
    temporary = target.with_suffix(".tmp")
    temporary.write_text("\n".join(parts))
    temporary.replace(target)
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", help="file to write, for example build/power/cells/asap7_cells.v")
    arguments = parser.parse_args()
    print(write_models(arguments.target))


if __name__ == "__main__":
    main()

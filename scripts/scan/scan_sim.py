#!/usr/bin/env python3
"""Scan shift and capture simulation through every chain of one level."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
HERE = pathlib.Path(__file__).resolve().parent
THREADS = "4"

# Every clock gate of the kit gets this model, since read_liberty leaves out cells that are
# described by a state table.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def latest_database(level):
    """Latest stage from placement on. A stage older than the one before it is stale and skipped."""
    chosen = None
    for path in sorted(pathlib.Path("build", level).glob("[3-9]_*.odb")):
        if chosen is None or path.stat().st_mtime >= chosen.stat().st_mtime:
            chosen = path
    if chosen is None:
        fail(f"{level} has no placed database under build/{level}")
    return chosen


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    text = pathlib.Path(log).read_text(errors="replace")
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-30:]))
        fail(f"{pathlib.Path(command[0]).name} stopped with status {result.returncode}, see {log}")
    return text


def trace_chains(level, database, out, block_tables=(), broken=None):
    if not database.is_file():
        fail(f"cannot read {database}")
    print(f"{level}: database {database}")
    env = dict(os.environ, SCAN_DB=str(database), SCAN_OUT=str(out),
               SCAN_BLOCK_CHAINS=" ".join(str(table) for table in block_tables),
               SCAN_BREAK="" if broken is None else str(broken))
    text = run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "chains.tcl")],
               out / "chains.log", env)
    for line in text.splitlines():
        if re.match(r"(chain \d+:|capture predictions|SCAN)", line):
            print(f"{level}: {line}")
    if "SCAN FAIL" in text:
        sys.exit(1)


def cell_models(out):
    libs = sorted(PLATFORM.glob("lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_*.lib*"))
    libs = [lib for lib in libs if "FAKE" not in lib.name]
    if not libs:
        fail(f"no SS Liberty under {PLATFORM}/lib/NLDM")
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libs)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {out / 'cells.v'}"],
        out / "cells.log", dict(os.environ, TMPDIR="/tmp"))

    gates = set()
    for lib in libs:
        if lib.suffix == ".lib":
            gates.update(re.findall(r"cell \((ICG\w+)\)", lib.read_text()))
    if not gates:
        fail("no clock gate cells found in the Liberty")
    (out / "clock_gates.v").write_text("".join(CLOCK_GATE.format(name=name) for name in sorted(gates)))


def build_and_run(out, sources, include, hierarchical):
    # A build left over from another netlist can break on stale precompiled headers.
    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)

    # Only the top builds the tile as a block of its own, once for its twelve instances.
    # Built alone, the tile as a hierarchical block loses its precompiled header.
    block = ["--hierarchical", str(HERE / "scan.vlt")] if hierarchical else []
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--top-module", "scan_bench", *block,
         "--build-jobs", THREADS, "--threads", "1", "--output-split", "20000",
         "--Mdir", str(objects), "-o", "scan_bench", f"-I{include}",
         str(HERE / "scan_bench.sv"), *map(str, sources)],
        out / "build.log")
    text = run([str(objects / "scan_bench")], out / "sim.log")
    for line in text.splitlines():
        if re.match(r"(chain \d+|SCAN)", line):
            print(line)
    if not re.search(r"^SCAN PASS", text, re.MULTILINE):
        fail("the bench gave no pass, see " + str(out / "sim.log"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["harrier_tile", "harrier_top"])
    parser.add_argument("database", nargs="?", type=pathlib.Path,
                        help="database of the level, by default its latest stage from placement on")
    parser.add_argument("--tile", type=pathlib.Path,
                        help="tile database for the top, by default the tile's latest stage")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/checks/scan"))
    parser.add_argument("--break-chain", type=int,
                        help="cut this chain of the level after tracing it, for the negative test")
    arguments = parser.parse_args()

    tile_out = arguments.out / "harrier_tile"
    tile_out.mkdir(parents=True, exist_ok=True)
    cell_models(arguments.out)
    models = [arguments.out / "cells.v", arguments.out / "clock_gates.v"]

    if arguments.level == "harrier_tile":
        trace_chains("harrier_tile", arguments.database or latest_database("harrier_tile"), tile_out,
                     broken=arguments.break_chain)
        build_and_run(tile_out, [*models, tile_out / "harrier_tile.v", tile_out / "stubs.v"], tile_out, False)
        return

    # The top runs its chains 0 to 23 through the tile's netlist.
    top_database = arguments.database or latest_database("harrier_top")
    trace_chains("harrier_tile", arguments.tile or latest_database("harrier_tile"), tile_out)
    top_out = arguments.out / "harrier_top"
    top_out.mkdir(parents=True, exist_ok=True)
    trace_chains("harrier_top", top_database, top_out, [tile_out / "chains.txt"],
                 broken=arguments.break_chain)
    build_and_run(top_out, [*models, tile_out / "harrier_tile.v", top_out / "harrier_top.v",
                            top_out / "stubs.v"], top_out, True)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Standard-cell power of the full, idle and quarter loads at TT, and the gated-flop share."""

import argparse
import concurrent.futures
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts" / "power"
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

RUNS = ("workload", "idle", "quarter")
FULL = "workload"
RATIO_LIMITS = {"idle": 0.15, "quarter": 0.45}
GATED_LIMIT = 0.90
SECTORS = 12
PERIOD_NS = 0.9434
COLUMNS = ("internal", "switching", "leakage", "total")

TILE_DATABASE = ROOT / "build" / "harrier_tile" / "3_place.odb"
TILE_LEF = ROOT / "build" / "harrier_tile" / "harrier_tile.lef"
TILE_LIB = ROOT / "build" / "harrier_tile" / "harrier_tile_ss.lib"
TOP_SOURCES = (ROOT / "build" / "harrier_top" / "3_place.odb", ROOT / "build" / "harrier_top" / "1_synth.v")


class CheckFailed(Exception):
    pass


def log(text):
    print(text, flush=True)


def run(command, logfile, cwd=ROOT, env=None):
    """Runs one tool, keeps its output in logfile and returns that output."""
    started = time.time()
    with open(logfile, "w") as output:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=output, stderr=subprocess.STDOUT)
    text = pathlib.Path(logfile).read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckFailed(f"{command[0]} failed with code {result.returncode}, see {logfile}\n{tail}")
    return text, time.time() - started


def openroad(script, logfile, settings):
    env = dict(os.environ, PLATFORM_DIR=str(PLATFORM), **{key: str(value) for key, value in settings.items()})
    return run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)], logfile, env=env)


def parallel(jobs, tasks):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda task: task(), tasks))


# Windows

def read_window(cases, name):
    """Stimulus length and the measured window, lines 1, 3 and 4 of NAME.len in hex."""
    path = cases / f"{name}.len"
    if not path.exists():
        raise CheckFailed(f"{path} is missing")
    lines = path.read_text().split()
    if len(lines) < 4:
        raise CheckFailed(f"{path} has fewer than four lines")
    count, first, last = (int(lines[index], 16) for index in (0, 2, 3))
    if not 0 < first < last < count:
        raise CheckFailed(f"{name}: window cycles {first} to {last} do not lie inside the run of {count} cycles "
                          f"(the window needs at least one cycle before it)")
    return count, first, last


def trim_vcd(source, target, opened_ps, closed_ps, cycles, period_ns):
    """Cuts a dump to its window and moves the window to time 0.

    The simulator rounds the half period to 1 ps, so the dump's span is scaled
    to exactly the window's cycles at the nominal period, in femtoseconds."""
    if closed_ps <= opened_ps:
        raise CheckFailed(f"{source}: the window closes at {closed_ps} ps, not after it opens at {opened_ps} ps")
    span_fs = round(cycles * period_ns * 1e6)
    factor = span_fs / (closed_ps - opened_ps)
    changes = 0
    with open(source) as dump, open(target, "w") as window:
        header = True
        for line in dump:
            if header:
                if line.startswith("$timescale"):
                    timescale = line if "$end" in line else line + dump.readline() + dump.readline()
                    if "1ps" not in timescale.replace(" ", ""):
                        raise CheckFailed(f"{source}: expected a 1ps timescale, found {timescale.split()}")
                    window.write("$timescale 1fs $end\n")
                    continue
                window.write(line)
                header = not line.startswith("$enddefinitions")
                continue
            if line.startswith("#"):
                moment = int(line[1:])
                if moment >= closed_ps:
                    break
                window.write(f"#{round((moment - opened_ps) * factor)}\n")
            else:
                changes += 1
                window.write(line)
        window.write(f"#{span_fs}\n")
    if header:
        raise CheckFailed(f"{source} has no value section")
    return changes


def window_times(text, where):
    opened = re.search(r"^WINDOW open (\d+) ps", text, re.MULTILINE)
    closed = re.search(r"^WINDOW close (\d+) ps", text, re.MULTILINE)
    if not opened or not closed:
        raise CheckFailed(f"{where}: the simulation did not report the window's open and close times")
    return int(opened.group(1)), int(closed.group(1))


# Power reports

def parse_power(text, where):
    match = re.search(r"POWER_REPORT_BEGIN(.*?)POWER_REPORT_END", text, re.DOTALL)
    if not match:
        raise CheckFailed(f"{where}: no power report")
    groups = {}
    for line in match.group(1).splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = [float(value) for value in fields[1:5]]
    if "Total" not in groups or "Macro" not in groups:
        raise CheckFailed(f"{where}: the power report has no Total or Macro line")
    annotation = re.search(r"^unannotated\s+(\d+)", text, re.MULTILINE)
    if not annotation:
        raise CheckFailed(f"{where}: no activity annotation report")
    if int(annotation.group(1)) != 0:
        raise CheckFailed(f"{where}: {annotation.group(1)} pins have no activity from the dump")
    # Macros (the SRAMs, and the tiles at the top) are not standard cells.
    return {column: groups["Total"][index] - groups["Macro"][index] for index, column in enumerate(COLUMNS)}, \
        groups["Macro"][3]


def parse_gating(path):
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key in ("flops", "gated"):
            figures[key] = int(value)
    if figures.get("flops", 0) == 0:
        raise CheckFailed(f"{path}: no flops counted")
    return figures["gated"], figures["flops"]


# Steps

def source_hash(paths):
    digest = hashlib.sha256()
    for path in paths:
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


def case_root(out, cases):
    """The testbench reads tests/cases/NAME.* from its working directory."""
    root = out / "cases_root"
    (root / "tests").mkdir(parents=True, exist_ok=True)
    link = root / "tests" / "cases"
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to(cases.resolve())
    return root


def rtl_runs(out, cases_root, windows, jobs):
    """RTL runs of the testbench that record every tile's ports per cycle.

    These run on Verilator. The same top in Icarus took over 15 minutes to
    compile and over 10 minutes and 7 GB per run, and the activity after reset
    does not need four states."""
    folder = out / "rtl"
    folder.mkdir(parents=True, exist_ok=True)
    sources = sorted((ROOT / "rtl").glob("*.sv")) + [
        ROOT / "rtl" / "sim" / "fakeram7_64x256.sv",
        ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv",
        ROOT / "tb" / "harrier_tb.sv",
        SCRIPTS / "record_ports.sv",
    ]
    binary = folder / "obj" / "bench"
    digest_file = folder / "obj" / "sources.sha256"
    digest = source_hash(sources)
    if not binary.exists() or not digest_file.exists() or digest_file.read_text() != digest:
        log("RTL: building the testbench with the port recorder")
        shutil.rmtree(folder / "obj", ignore_errors=True)
        _, seconds = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-O1",
                          "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-UNOPTFLAT",
                          "-j", str(jobs), "--Mdir", str(folder / "obj"), "-o", "bench",
                          *[str(source) for source in sources]], folder / "build.log")
        digest_file.write_text(digest)
        log(f"RTL: built in {seconds:.0f} s")

    def one(name):
        records = folder / name
        shutil.rmtree(records, ignore_errors=True)
        records.mkdir()
        text, seconds = run([str(binary), f"+test={name}", f"+period_ns={PERIOD_NS}", f"+record={records}"],
                            folder / f"{name}.log", cwd=cases_root)
        if "BENCH PASS" not in text:
            raise CheckFailed(f"RTL {name}: the testbench did not pass, see {folder / f'{name}.log'}")
        count = windows[name][0]
        for sector in range(SECTORS):
            lines = (records / f"sector{sector}.ports").read_text().count("\n")
            if lines < count:
                raise CheckFailed(f"RTL {name}: sector {sector} recorded {lines} cycles, the run has {count}")
        log(f"RTL {name}: BENCH PASS, ports recorded in {seconds:.1f} s")
        return name

    parallel(jobs, [lambda name=name: one(name) for name in RUNS])
    return folder


def written_at(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))


def tile_level(out, records, windows, sectors, jobs, keep):
    folder = out / "tile"
    folder.mkdir(parents=True, exist_ok=True)
    if not TILE_DATABASE.exists():
        raise CheckFailed(f"{TILE_DATABASE} is missing, so the tile cannot be measured")
    # The flow may rewrite the database while we run, so every step reads one copy.
    database = folder / "harrier_tile.odb"
    shutil.copy2(TILE_DATABASE, database)
    log(f"tile: {TILE_DATABASE.relative_to(ROOT)} of {written_at(TILE_DATABASE)}")
    openroad(SCRIPTS / "netlist.tcl", folder / "netlist.log",
             dict(POWER_SOURCE=database, POWER_DESIGN="harrier_tile", POWER_OUT=folder))
    gating = parse_gating(folder / "harrier_tile.gating")

    run(["iverilog", "-g2012", "-o", str(folder / "replay.vvp"), "-s", "tile_replay",
         str(out / "cells" / "asap7_cells.v"), str(folder / "harrier_tile.v"), str(SCRIPTS / "tile_replay.sv")],
        folder / "replay_build.log")

    def one(name, sector):
        count, first, last = windows[name]
        tag = f"{name}_sector{sector}"
        raw = folder / f"{tag}.raw.vcd"
        text, seconds = run(["vvp", "-n", str(folder / "replay.vvp"), f"+ports={records / name / f'sector{sector}.ports'}",
                             f"+vcd={raw}", f"+cycles={count}", f"+first={first}", f"+last={last}",
                             f"+period_ns={PERIOD_NS}"], folder / f"{tag}.sim.log")
        compared = re.search(r"^COMPARED (\d+) cycles, (\d+) mismatches", text, re.MULTILINE)
        if not compared:
            raise CheckFailed(f"tile {tag}: the replay did not finish, see {folder / f'{tag}.sim.log'}")
        if int(compared.group(1)) <= last - first or int(compared.group(2)) != 0:
            raise CheckFailed(f"tile {tag}: the netlist's cand_data differs from the RTL's in "
                              f"{compared.group(2)} of {compared.group(1)} cycles")
        opened, closed = window_times(text, f"tile {tag}")
        vcd = folder / f"{tag}.vcd"
        trim_vcd(raw, vcd, opened, closed, last - first + 1, PERIOD_NS)
        raw.unlink()
        report, power_seconds = openroad(SCRIPTS / "power.tcl", folder / f"{tag}.power.log",
                                         dict(POWER_SOURCE=database, POWER_DESIGN="harrier_tile",
                                              POWER_VCD=vcd, POWER_SCOPE="tile_replay/dut",
                                              POWER_LIBS=out / "lib", POWER_SDC=ROOT / "constraints" / "harrier_tile_func.sdc"))
        power, _ = parse_power(report, f"tile {tag}")
        if not keep:
            vcd.unlink()
        log(f"tile {tag}: {power['total'] * 1e3:.3f} mW (replay {seconds:.0f} s, power {power_seconds:.0f} s)")
        return (name, sector), power

    results = dict(parallel(jobs, [lambda name=name, sector=sector: one(name, sector)
                                   for name in RUNS for sector in sectors]))
    return results, gating


def top_level(out, records, windows, jobs, keep):
    folder = out / "top"
    folder.mkdir(parents=True, exist_ok=True)
    source = next((path for path in TOP_SOURCES if path.exists()), None)
    if source is None:
        raise CheckFailed("the top has neither a placed database nor a synthesized netlist")
    for view in (TILE_LEF, TILE_LIB):
        if not view.exists():
            raise CheckFailed(f"{view} is missing, so the top cannot be linked")
    design = folder / f"harrier_top_source{source.suffix}"
    tile_lef = folder / TILE_LEF.name
    tile_lib = folder / TILE_LIB.name
    for original, copy in ((source, design), (TILE_LEF, tile_lef), (TILE_LIB, tile_lib)):
        shutil.copy2(original, copy)
    log(f"top: {source.relative_to(ROOT)} of {written_at(source)}")
    openroad(SCRIPTS / "netlist.tcl", folder / "netlist.log",
             dict(POWER_SOURCE=design, POWER_DESIGN="harrier_top", POWER_OUT=folder, POWER_BLOCK_LEF=tile_lef))
    gating = parse_gating(folder / "harrier_top.gating")

    # Candidates of every tile for the stand-ins, bits 829:802 of each record line
    for name in RUNS:
        candidates = folder / name
        candidates.mkdir(exist_ok=True)
        for sector in range(SECTORS):
            lines = []
            for line in (records / name / f"sector{sector}.ports").read_text().split():
                head = line[:-200]
                lines.append("x" * 7 if re.search("[xXzZ]", head) else f"{int(line, 16) >> 802:07x}")
            (candidates / f"sector{sector}.cand").write_text("\n".join(lines) + "\n")

    (out / "timescale.sv").write_text("`timescale 1ns/1ps\n")
    run(["iverilog", "-g2012", "-o", str(folder / "top.vvp"), "-s", "harrier_tb", "-s", "power_window",
         str(out / "cells" / "asap7_cells.v"), str(folder / "harrier_top.v"), str(out / "timescale.sv"),
         str(ROOT / "rtl" / "sim" / "fakeram7_64x256.sv"), str(ROOT / "tb" / "harrier_tb.sv"),
         str(SCRIPTS / "tile_stub.sv"), str(SCRIPTS / "top_window.sv")], folder / "top_build.log")

    settings = dict(POWER_SOURCE=design if source.suffix == ".odb" else folder / "harrier_top.v",
                    POWER_DESIGN="harrier_top", POWER_SCOPE="harrier_tb/dut", POWER_LIBS=out / "lib",
                    POWER_BLOCK_LEF=tile_lef, POWER_BLOCK_LIB=tile_lib)
    sdc = ROOT / "constraints" / "harrier_top_func.sdc"
    if sdc.exists():
        settings["POWER_SDC"] = sdc

    def one(name):
        count, first, last = windows[name]
        raw = folder / f"{name}.raw.vcd"
        text, seconds = run(["vvp", "-n", str(folder / "top.vvp"), f"+test={name}", f"+period_ns={PERIOD_NS}",
                             f"+candidates={folder / name}", f"+vcd={raw}", f"+first={first}", f"+last={last}"],
                            folder / f"{name}.sim.log", cwd=out / "cases_root")
        if "BENCH PASS" not in text:
            raise CheckFailed(f"top {name}: the testbench did not pass on the netlist, see {folder / f'{name}.sim.log'}")
        opened, closed = window_times(text, f"top {name}")
        vcd = folder / f"{name}.vcd"
        trim_vcd(raw, vcd, opened, closed, last - first + 1, PERIOD_NS)
        raw.unlink()
        report, power_seconds = openroad(SCRIPTS / "power.tcl", folder / f"{name}.power.log",
                                         dict(settings, POWER_VCD=vcd))
        power, macros = parse_power(report, f"top {name}")
        if not keep:
            vcd.unlink()
        log(f"top {name}: {power['total'] * 1e3:.3f} mW, SRAM macros {macros * 1e3:.3f} mW "
            f"(simulation {seconds:.0f} s, power {power_seconds:.0f} s)")
        return name, (power, macros)

    results = dict(parallel(jobs, [lambda name=name: one(name) for name in RUNS]))
    powers = {name: power for name, (power, _) in results.items()}
    macros = {name: macro for name, (_, macro) in results.items()}
    return powers, macros, gating, source


# Summary

def summarize(out, tiles, tile_gating, tops, macros, top_gating, top_source, sectors, tile_time, top_time):
    lines = []
    misses = []

    def row(level, name, power):
        lines.append(f"{level:<16} {name:<9} " + " ".join(f"{power[column] * 1e3:10.3f}" for column in COLUMNS))

    lines.append("Standard-cell power at TT, averaged over each run's window (mW)")
    lines.append(f"{'level':<16} {'run':<9} " + " ".join(f"{column:>10}" for column in COLUMNS))
    for sector in sectors:
        for name in RUNS:
            row(f"tile sector {sector}", name, tiles[(name, sector)])

    # The tile figure of a run is its most active sector. Unsimulated sectors
    # are counted at that figure in the block total.
    tile = {name: max((tiles[(name, sector)] for sector in sectors), key=lambda power: power["total"]) for name in RUNS}
    block = {}
    for name in RUNS:
        block[name] = {column: tops[name][column] + sum(tiles[(name, sector)][column] for sector in sectors)
                       + (SECTORS - len(sectors)) * tile[name][column] for column in COLUMNS}
    for name in RUNS:
        row("tile (most)", name, tile[name])
    for name in RUNS:
        row("top", name, tops[name])
    for name in RUNS:
        row("block", name, block[name])

    lines.append("")
    lines.append(f"{'ratio to full load':<26} " + " ".join(f"{name + '/full':>14}" for name in RATIO_LIMITS))
    for level, figures in (("tile", tile), ("top", tops), ("block", block)):
        cells = []
        for name, limit in RATIO_LIMITS.items():
            ratio = figures[name]["total"] / figures[FULL]["total"]
            verdict = "ok" if ratio <= limit else "MISS"
            if ratio > limit:
                misses.append(f"{level} {name}/full is {ratio:.1%}, limit {limit:.0%}")
            cells.append(f"{ratio:7.1%} {verdict:>4}")
        lines.append(f"{level:<26} " + " ".join(f"{cell:>14}" for cell in cells))
    lines.append(f"{'limit':<26} " + " ".join(f"{limit:>12.0%}  " for limit in RATIO_LIMITS.values()))

    lines.append("")
    for level, (gated, flops) in (("tile", tile_gating), ("top", top_gating)):
        share = gated / flops
        verdict = "ok" if share >= GATED_LIMIT else "MISS"
        if share < GATED_LIMIT:
            misses.append(f"{level} gated flops {share:.1%}, limit {GATED_LIMIT:.0%}")
        lines.append(f"gated flops {level:<5} {gated:6d} of {flops:6d}  {share:6.1%}  {verdict} (limit {GATED_LIMIT:.0%})")

    lines.append("")
    lines.append(f"tile: gate-level replay of {TILE_DATABASE.relative_to(ROOT)} ({tile_time}), "
                 f"sectors {', '.join(map(str, sectors))}, placement wire estimate")
    wires = "placement wire estimate" if top_source.suffix == ".odb" else "no wire load (synthesized netlist)"
    lines.append(f"top: gate-level run of {top_source.relative_to(ROOT)} ({top_time}) with the tiles replayed "
                 f"at their ports, {wires}")
    lines.append(f"block: top plus {SECTORS} tiles, unsimulated sectors at the most active tile's figure")
    lines.append("SRAM macros, left out of every figure above: "
                 + ", ".join(f"{name} {macros[name] * 1e3:.3f} mW" for name in RUNS))
    lines.append("")
    lines.append("POWER PASS" if not misses else "POWER FAIL: " + "; ".join(misses))

    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    return text, not misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="folder of the bench vectors")
    parser.add_argument("--out", default=str(ROOT / "build" / "power"), help="output folder")
    parser.add_argument("--sectors", default="0,5", help="tiles replayed at gate level, a list or 'all'")
    parser.add_argument("--jobs", type=int, default=4, help="processes at a time, at most 4")
    parser.add_argument("--keep-vcd", action="store_true", help="keep the window dumps")
    arguments = parser.parse_args()

    jobs = max(1, min(arguments.jobs, 4))
    sectors = list(range(SECTORS)) if arguments.sectors == "all" else [int(text) for text in arguments.sectors.split(",")]
    if not sectors or any(not 0 <= sector < SECTORS for sector in sectors):
        parser.error("sectors are 0 to 11")
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").unlink(missing_ok=True)
    os.environ["TMPDIR"] = "/tmp"
    started = time.time()

    try:
        cases = pathlib.Path(arguments.cases).resolve()
        windows = {name: read_window(cases, name) for name in RUNS}
        for name, (count, first, last) in windows.items():
            log(f"{name}: {count} cycles, window {first} to {last} ({last - first + 1} cycles)")

        # TT Liberty, unpacked under build/
        libs = out / "lib"
        libs.mkdir(exist_ok=True)
        for source in sorted((PLATFORM / "lib" / "NLDM").glob("asap7sc7p5t_*VT_TT_nldm_*.lib*")):
            if not re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_(R|L|SL)VT_TT", source.name):
                continue
            target = libs / source.name.removesuffix(".gz")
            if not target.exists():
                if source.suffix == ".gz":
                    with open(target, "wb") as unpacked:
                        subprocess.run(["gunzip", "-c", str(source)], stdout=unpacked, check=True)
                else:
                    shutil.copy(source, target)
        cell_models.write_models(out / "cells" / "asap7_cells.v")

        cases_root = case_root(out, cases)
        records = rtl_runs(out, cases_root, windows, jobs)
        tile_time = written_at(TILE_DATABASE) if TILE_DATABASE.exists() else None
        tiles, tile_gating = tile_level(out, records, windows, sectors, jobs, arguments.keep_vcd)
        tops, macros, top_gating, top_source = top_level(out, records, windows, jobs, arguments.keep_vcd)
        text, passed = summarize(out, tiles, tile_gating, tops, macros, top_gating, top_source, sectors,
                                 tile_time, written_at(out / "top" / f"harrier_top_source{top_source.suffix}"))
    except CheckFailed as failure:
        message = f"POWER FAIL: {failure}"
        (out / "summary.txt").write_text(message + "\n")
        log(message)
        return 1

    log("")
    log(text.rstrip())
    log(f"run time {time.time() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

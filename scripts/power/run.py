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

def split_runs(text, where):
    """Reports of one OpenROAD session over several dumps, by tag."""
    parts = re.split(r"^POWER_RUN (\S+)$", text, flags=re.MULTILINE)
    if len(parts) < 3:
        raise CheckFailed(f"{where}: no power report")
    return {parts[index]: parts[index + 1] for index in range(1, len(parts), 2)}


def parse_power(text, where):
    match = re.search(r"POWER_REPORT_BEGIN(.*?)POWER_REPORT_END", text, re.DOTALL)
    if not match:
        raise CheckFailed(f"{where}: no power report")
    groups = {}
    cell_groups = {}
    for line in match.group(1).splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = [float(value) for value in fields[1:5]]
        if len(fields) >= 6 and fields[0] == "GROUP":
            cell_groups[" ".join(fields[5:])] = dict(zip(COLUMNS, (float(value) for value in fields[1:5])))
    if "Total" not in groups or "Macro" not in groups:
        raise CheckFailed(f"{where}: the power report has no Total or Macro line")
    annotation = re.search(r"^unannotated\s+(\d+)", text, re.MULTILINE)
    if not annotation:
        raise CheckFailed(f"{where}: no activity annotation report")
    if int(annotation.group(1)) != 0:
        raise CheckFailed(f"{where}: {annotation.group(1)} pins have no activity from the dump")
    # Macros (the SRAMs, and the tiles at the top) are not standard cells.
    power = {column: groups["Total"][index] - groups["Macro"][index] for index, column in enumerate(COLUMNS)}
    if cell_groups:
        counted = sum(group["total"] for group in cell_groups.values())
        if abs(counted - power["total"]) > 0.005 * power["total"]:
            raise CheckFailed(f"{where}: the groups add up to {counted * 1e3:.3f} mW, the total is "
                              f"{power['total'] * 1e3:.3f} mW")
    return power, groups["Macro"][3], cell_groups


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


def after_tree(source):
    return source.name.startswith(("5_", "6_", "7_", "8_"))


def power_settings(database, source, spef, design):
    """OpenROAD settings for the copy of one database, with its parasitics and clock.

    The stage is read from the name of the flow's own database, since the copy
    has a name of its own."""
    settings = dict(POWER_SOURCE=database, POWER_DESIGN=design, POWER_GROUPS=1)
    if spef is not None:
        settings["POWER_SPEF"] = spef
    if after_tree(source):
        settings["POWER_PROPAGATED"] = 1
    return settings


def tile_level(out, records, windows, sectors, jobs, keep, source, spef):
    folder = out / "tile"
    folder.mkdir(parents=True, exist_ok=True)
    if not source.exists():
        raise CheckFailed(f"{source} is missing, so the tile cannot be measured")
    # The flow may rewrite the database while we run, so every step reads one copy.
    database = folder / f"harrier_tile{source.suffix}"
    shutil.copy2(source, database)
    log(f"tile: {source} of {written_at(source)}")
    if spef is not None:
        log(f"tile: parasitics from {spef} of {written_at(spef)}")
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
        log(f"tile {tag}: replayed in {seconds:.0f} s")
        return tag, vcd

    dumps = parallel(jobs, [lambda name=name, sector=sector: one(name, sector)
                            for name in RUNS for sector in sectors])

    # One OpenROAD session reads every dump in turn
    listing = folder / "dumps.txt"
    listing.write_text("".join(f"{tag} {vcd}\n" for tag, vcd in dumps))
    report, seconds = openroad(SCRIPTS / "power.tcl", folder / "power.log",
                               dict(power_settings(database, source, spef, "harrier_tile"), POWER_VCDS=listing,
                                    POWER_SCOPE="tile_replay/dut", POWER_LIBS=out / "lib",
                                    POWER_SDC=ROOT / "constraints" / "harrier_tile_func.sdc"))
    reports = split_runs(report, "tile")
    results = {}
    for name in RUNS:
        for sector in sectors:
            tag = f"{name}_sector{sector}"
            if tag not in reports:
                raise CheckFailed(f"tile {tag}: no power report, see {folder / 'power.log'}")
            power, _, groups = parse_power(reports[tag], f"tile {tag}")
            results[(name, sector)] = (power, groups)
            log(f"tile {tag}: {power['total'] * 1e3:.3f} mW")
    log(f"tile: power of {len(dumps)} dumps in {seconds:.0f} s")
    if not keep:
        for _, vcd in dumps:
            vcd.unlink()
    return results, gating


def top_level(out, records, windows, jobs, keep, source, spef, views):
    folder = out / "top"
    folder.mkdir(parents=True, exist_ok=True)
    if source is None or not source.exists():
        raise CheckFailed("the top has neither a placed database nor a synthesized netlist")
    views = [views / TILE_LEF.name, views / TILE_LIB.name]
    for view in views:
        if not view.exists():
            raise CheckFailed(f"{view} is missing, so the top cannot be linked")
    design = folder / f"harrier_top_source{source.suffix}"
    tile_lef = folder / TILE_LEF.name
    tile_lib = folder / TILE_LIB.name
    for original, copy in ((source, design), (views[0], tile_lef), (views[1], tile_lib)):
        shutil.copy2(original, copy)
    log(f"top: {source} of {written_at(source)}")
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

    if source.suffix == ".odb":
        settings = power_settings(design, source, spef, "harrier_top")
    else:
        settings = dict(POWER_SOURCE=folder / "harrier_top.v", POWER_DESIGN="harrier_top", POWER_GROUPS=1)
    settings.update(POWER_SCOPE="harrier_tb/dut", POWER_LIBS=out / "lib",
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
        log(f"top {name}: simulated in {seconds:.0f} s")
        return name, vcd

    dumps = parallel(jobs, [lambda name=name: one(name) for name in RUNS])
    listing = folder / "dumps.txt"
    listing.write_text("".join(f"{name} {vcd}\n" for name, vcd in dumps))
    report, seconds = openroad(SCRIPTS / "power.tcl", folder / "power.log", dict(settings, POWER_VCDS=listing))
    reports = split_runs(report, "top")
    powers, macros, groups = {}, {}, {}
    for name in RUNS:
        if name not in reports:
            raise CheckFailed(f"top {name}: no power report, see {folder / 'power.log'}")
        powers[name], macros[name], groups[name] = parse_power(reports[name], f"top {name}")
        log(f"top {name}: {powers[name]['total'] * 1e3:.3f} mW, SRAM macros {macros[name] * 1e3:.3f} mW")
    log(f"top: power of {len(dumps)} dumps in {seconds:.0f} s")
    if not keep:
        for _, vcd in dumps:
            vcd.unlink()
    return powers, macros, groups, gating


# Summary

def group_table(lines, title, groups):
    """Groups of one level by run, with each run's share of the full load."""
    names = list(groups[FULL])
    for name in RUNS:
        names += [group for group in groups[name] if group not in names]
    lines.append(title)
    lines.append(f"{'group':<24} " + " ".join(f"{name:>10}" for name in RUNS)
                 + " ".join(f"{name + '/full':>14}" for name in RATIO_LIMITS))
    for group in names + ["all"]:
        if group == "all":
            figures = {name: sum(power["total"] for power in groups[name].values()) for name in RUNS}
        else:
            figures = {name: groups[name].get(group, {"total": 0.0})["total"] for name in RUNS}
        ratios = " ".join(f"{figures[name] / figures[FULL]:>13.1%} " if figures[FULL] > 0 else f"{'-':>14}"
                          for name in RATIO_LIMITS)
        lines.append(f"{group:<24} " + " ".join(f"{figures[name] * 1e3:10.3f}" for name in RUNS) + " " + ratios)


def summarize(out, tiles, tile_gating, tile_source, tops, macros, top_gating, top_source, sectors):
    lines = []
    misses = []
    levels = []

    def row(level, name, power):
        lines.append(f"{level:<16} {name:<9} " + " ".join(f"{power[column] * 1e3:10.3f}" for column in COLUMNS))

    lines.append("Standard-cell power at TT, averaged over each run's window (mW)")
    lines.append(f"{'level':<16} {'run':<9} " + " ".join(f"{column:>10}" for column in COLUMNS))
    if tiles is not None:
        for sector in sectors:
            for name in RUNS:
                row(f"tile sector {sector}", name, tiles[(name, sector)][0])

        # The tile figure of a run is its most active sector. Unsimulated sectors
        # are counted at that figure in the block total.
        tile = {name: max((tiles[(name, sector)][0] for sector in sectors), key=lambda power: power["total"])
                for name in RUNS}
        tile_sum = {name: {column: sum(tiles[(name, sector)][0][column] for sector in sectors) for column in COLUMNS}
                    for name in RUNS}
        for name in RUNS:
            row("tile (most)", name, tile[name])
        for name in RUNS:
            row("tiles simulated", name, tile_sum[name])
        levels += [("tile", tile), ("tiles simulated", tile_sum)]
    if tops is not None:
        for name in RUNS:
            row("top", name, tops[name])
        levels.append(("top", tops))
    if tiles is not None and tops is not None:
        block = {}
        for name in RUNS:
            block[name] = {column: tops[name][column] + tile_sum[name][column]
                           + (SECTORS - len(sectors)) * tile[name][column] for column in COLUMNS}
        for name in RUNS:
            row("block", name, block[name])
        levels.append(("block", block))

    lines.append("")
    lines.append(f"{'ratio to full load':<26} " + " ".join(f"{name + '/full':>14}" for name in RATIO_LIMITS))
    for level, figures in levels:
        cells = []
        for name, limit in RATIO_LIMITS.items():
            ratio = figures[name]["total"] / figures[FULL]["total"]
            verdict = "ok" if ratio <= limit else "MISS"
            if ratio > limit and level in ("top", "block", "tile"):
                misses.append(f"{level} {name}/full is {ratio:.1%}, limit {limit:.0%}")
            cells.append(f"{ratio:7.1%} {verdict:>4}")
        lines.append(f"{level:<26} " + " ".join(f"{cell:>14}" for cell in cells))
    lines.append(f"{'limit':<26} " + " ".join(f"{limit:>12.0%}  " for limit in RATIO_LIMITS.values()))

    # Groups of the simulated tiles together, and of the top
    if tiles is not None:
        tile_groups = {}
        for name in RUNS:
            tile_groups[name] = {}
            for sector in sectors:
                for group, power in tiles[(name, sector)][1].items():
                    total = tile_groups[name].setdefault(group, {"total": 0.0})
                    total["total"] += power["total"]
        if tile_groups[FULL]:
            lines.append("")
            group_table(lines, f"Tile groups, sectors {', '.join(map(str, sectors))} together (mW)", tile_groups)
    if tops is not None and tops["groups"][FULL]:
        lines.append("")
        group_table(lines, "Top groups (mW)", tops["groups"])

    lines.append("")
    gatings = ([("tile", tile_gating)] if tiles is not None else []) + ([("top", top_gating)] if tops is not None else [])
    for level, (gated, flops) in gatings:
        share = gated / flops
        verdict = "ok" if share >= GATED_LIMIT else "MISS"
        if share < GATED_LIMIT:
            misses.append(f"{level} gated flops {share:.1%}, limit {GATED_LIMIT:.0%}")
        lines.append(f"gated flops {level:<5} {gated:6d} of {flops:6d}  {share:6.1%}  {verdict} (limit {GATED_LIMIT:.0%})")

    lines.append("")
    if tiles is not None:
        source, spef = tile_source
        wires = f"parasitics from {spef}" if spef else "placement wire estimate"
        clock = "clock propagated through its tree" if after_tree(source) else "ideal clock"
        lines.append(f"tile: gate-level replay of {source} ({written_at(source)}), "
                     f"sectors {', '.join(map(str, sectors))}, {wires}, {clock}")
    if tops is not None:
        source, spef = top_source
        if spef:
            wires = f"parasitics from {spef}"
        elif source.suffix == ".odb":
            wires = "placement wire estimate"
        else:
            wires = "no wire load (synthesized netlist)"
        clock = "clock propagated through its tree" if after_tree(source) else "ideal clock"
        lines.append(f"top: gate-level run of {source} ({written_at(source)}) with the tiles replayed "
                     f"at their ports, {wires}, {clock}")
        lines.append("SRAM macros, left out of every figure above: "
                     + ", ".join(f"{name} {macros[name] * 1e3:.3f} mW" for name in RUNS))
    if tiles is not None and tops is not None:
        lines.append(f"block: top plus {SECTORS} tiles, unsimulated sectors at the most active tile's figure")
    else:
        misses.append("only one level was measured, so the block's ratios are unknown")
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
    parser.add_argument("--tile-database", default=str(TILE_DATABASE), help="tile database to measure")
    parser.add_argument("--tile-spef", help="tile parasitics, in place of the placement estimate")
    parser.add_argument("--top-database", help="top database or netlist to measure (default: placed, else synthesized)")
    parser.add_argument("--top-spef", help="top parasitics, in place of the placement estimate")
    parser.add_argument("--tile-views", default=str(TILE_LEF.parent), help="folder of the tile LEF and SS Liberty that link the top")
    parser.add_argument("--levels", default="tile,top", help="levels to measure; the check fails unless both are")
    arguments = parser.parse_args()

    jobs = max(1, min(arguments.jobs, 4))
    levels = set(arguments.levels.split(","))
    if not levels or not levels <= {"tile", "top"}:
        parser.error("levels are tile and top")
    sectors = list(range(SECTORS)) if arguments.sectors == "all" else [int(text) for text in arguments.sectors.split(",")]
    if not sectors or any(not 0 <= sector < SECTORS for sector in sectors):
        parser.error("sectors are 0 to 11")
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").unlink(missing_ok=True)
    os.environ["TMPDIR"] = "/tmp"
    started = time.time()
    tile_source = pathlib.Path(arguments.tile_database).resolve()
    tile_spef = pathlib.Path(arguments.tile_spef).resolve() if arguments.tile_spef else None
    if arguments.top_database:
        top_source = pathlib.Path(arguments.top_database).resolve()
    else:
        top_source = next((path for path in TOP_SOURCES if path.exists()), None)
    top_spef = pathlib.Path(arguments.top_spef).resolve() if arguments.top_spef else None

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
        tiles = tile_gating = None
        if "tile" in levels:
            tiles, tile_gating = tile_level(out, records, windows, sectors, jobs, arguments.keep_vcd,
                                            tile_source, tile_spef)
        tops = macros = top_gating = None
        if "top" in levels:
            powers, macros, top_groups, top_gating = top_level(out, records, windows, jobs, arguments.keep_vcd,
                                                               top_source, top_spef,
                                                               pathlib.Path(arguments.tile_views).resolve())
            tops = dict(powers, groups=top_groups)
        text, passed = summarize(out, tiles, tile_gating, (tile_source, tile_spef), tops, macros, top_gating,
                                 (top_source, top_spef), sectors)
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

#!/usr/bin/env python3
"""Arrival window of the weight broadcast at the tiles' wt_* pins, flat, late at SS and early at FF."""

import argparse
import csv
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from boundary import SpefError, write_boundary
from flat_timing import NUMBER, run_session, session_env

SESSION = Path(__file__).with_name("broadcast_window.tcl")
CORNERS = ("SS", "FF")
TILES = 12
PINS_PER_TILE = 726 + 4 + 1 + 3
# Input delays of constraints/harrier_tile_func.sdc: maximum for wt_data and the controls, minimum for both
TILE_DATA_MAX_PS = 650.0
TILE_CONTROL_MAX_PS = 160.0
TILE_MIN_PS = 0.0


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-dir", default="build/signoff_tile")
    parser.add_argument("--top-dir", default="build/signoff_top")
    parser.add_argument("--out", default="build/checks/broadcast_window")
    parser.add_argument("--modes", nargs="+", default=["func"], choices=["func", "shift"])
    parser.add_argument("--jobs", type=int, default=2)
    return parser.parse_args()


def judge(tag, status, log, table):
    figures = {}
    reasons = []
    if status != 0:
        reasons.append(f"{tag} session exited with status {status}")
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.fullmatch(rf"FIGURE (\w+) ({NUMBER})", line)
        if match:
            figures[match[1]] = match[2]
        elif not line.startswith("REFERENCE ") and line.strip():
            reasons.append(f"{tag} log: {line.strip()[:200]}")
    rows = []
    if not table.is_file():
        reasons.append(f"{tag} wrote no pin table")
    else:
        with open(table) as stream:
            rows = list(csv.DictReader(stream))
        if len(rows) != TILES * PINS_PER_TILE:
            reasons.append(f"{tag} timed {len(rows)} pins, not {TILES * PINS_PER_TILE}")
    return figures, rows, reasons


def sector(row):
    return int(re.search(r"\[(\d+)\]", row["tile"])[1])


def bit(row):
    match = re.fullmatch(r"wt_data\[(\d+)\]", row["pin"])
    return int(match[1]) if match else None


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def spread(values):
    if not values:
        return ["-"] * 5
    return [f"{value:.1f}" for value in
            (min(values), percentile(values, 0.1), percentile(values, 0.5),
             percentile(values, 0.9), max(values))]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell!s:<{width}}" for cell, width in zip(row, widths)).rstrip()
              for row in rows]
    return "\n".join(lines + [rule])


def summarize(mode, merged):
    data = [pin for pin in merged if pin["bit"] is not None]
    control = [pin for pin in merged if pin["bit"] is None]
    lines = [f"Mode {mode}: {len(data)} wt_data and {len(control)} control pins, "
             "arrival at the first leaf loads inside the tile less the tile's mean register clock "
             "arrival (ps), late at SS and early at FF"]

    lines.append("")
    lines.append("Tile means (ps):")
    means = {}
    for pin in merged:
        means[pin["sector"]] = (pin["SS_tile_mean_ps"], pin["FF_tile_mean_ps"])
    lines.append(rst_table(["sector", "SS mean", "FF mean"],
                           [[number, *means[number]] for number in sorted(means)]))

    rows = []
    for number in range(TILES):
        pins = [pin for pin in data if pin["sector"] == number]
        controls = [pin for pin in control if pin["sector"] == number]
        rows.append([number, number // 2, "east" if number % 2 else "west",
                     *[f"{max(float(pin[f'SS_{key}']) for pin in pins):.1f}"
                       for key in ("arrival_ps", "via_data_ps", "via_enable_ps")],
                     *[f"{min(float(pin[f'FF_{key}']) for pin in pins):.1f}"
                       for key in ("arrival_ps", "via_data_ps", "via_enable_ps")],
                     f"{max(float(pin['SS_arrival_ps']) for pin in controls):.1f}",
                     f"{min(float(pin['FF_arrival_ps']) for pin in controls):.1f}"])
    lines += ["", "Per tile, wt_data latest at SS and earliest at FF, at the pin and through each "
              "source, then the control pins:",
              rst_table(["sector", "row", "side", "SS pin", "SS data", "SS enable", "FF pin",
                         "FF data", "FF enable", "SS control", "FF control"], rows)]

    header = ["group", "SS late min", "p10", "p50", "p90", "SS late max",
              "FF early min", "p10", "p50", "p90", "FF early max"]
    groups = [(f"row {row} {side}", [2 * row + (side == "east")])
              for row in range(6) for side in ("west", "east")]
    groups += [(f"row {row}", [2 * row, 2 * row + 1]) for row in range(6)]
    for title, key in (("pin", "arrival_ps"), ("via the SRAM output register", "via_data_ps"),
                       ("via the field-enable register", "via_enable_ps")):
        rows = []
        for name, sectors in groups + [("all", list(range(TILES)))]:
            chosen = [pin for pin in data if pin["sector"] in sectors]
            rows.append([name, *spread([float(pin[f"SS_{key}"]) for pin in chosen]),
                         *spread([float(pin[f"FF_{key}"]) for pin in chosen])])
        lines += ["", f"wt_data, {title}:", rst_table(header, rows)]

    rows = []
    for name in ("wt_row", "wt_valid", "wt_en"):
        chosen = [pin for pin in control if pin["pin"].startswith(name)]
        rows.append([name, *spread([float(pin["SS_arrival_ps"]) for pin in chosen]),
                     *spread([float(pin["FF_arrival_ps"]) for pin in chosen])])
    lines += ["", "Control pins:", rst_table(header, rows)]

    lines.append("")
    for corner in CORNERS:
        clocks = [float(pin[f"{corner}_enable_clock_vs_tile_ps"]) for pin in data]
        lines.append(f"Field-enable registers' clock at {corner} against the tile's mean: "
                     f"{min(clocks):.1f} to {max(clocks):.1f} ps")

    sources = {"data": 0, "enable": 0}
    for pin in data:
        sources[pin["FF_source"]] += 1
    lines += ["", f"Source of the earliest FF arrival: {sources['data']} pins the SRAM output "
              f"register, {sources['enable']} the field-enable register"]

    early = [float(pin["FF_arrival_ps"]) for pin in data]
    buckets = {}
    for value in early:
        low = int(value // 10) * 10
        buckets[low] = buckets.get(low, 0) + 1
    rows = [[f"{low} to {low + 10}", buckets.get(low, 0), sum(
        count for start, count in buckets.items() if start <= low)]
        for low in range(min(buckets), max(buckets) + 10, 10)]
    lines += ["", "FF early arrival at wt_data pins, 10 ps buckets:",
              rst_table(["ps", "pins", "cumulative"], rows)]

    lines.append("")
    lines.append("Tile budgets against the arrivals:")
    for name, pins, limit in (("wt_data", data, TILE_DATA_MAX_PS),
                              ("controls", control, TILE_CONTROL_MAX_PS)):
        late = max(float(pin["SS_arrival_ps"]) for pin in pins)
        early = min(float(pin["FF_arrival_ps"]) for pin in pins)
        lines.append(f"{name}: latest SS arrival {late:.1f} ps against the {limit:.0f} ps maximum "
                     f"input delay ({limit - late:+.1f} ps), earliest FF arrival {early:.1f} ps "
                     f"against the {TILE_MIN_PS:.0f} ps minimum ({early - TILE_MIN_PS:+.1f} ps)")

    launch = {}
    for pin in data:
        entry = launch.setdefault(pin["FF_clock_gate"], {
            "bits": set(), "steps": pin["FF_delay_steps"], "SS": [], "FF": [], "early": []})
        entry["bits"].add(pin["bit"])
        entry["SS"].append(float(pin["SS_launch_clock_vs_top_ps"]))
        entry["FF"].append(float(pin["FF_launch_clock_vs_top_ps"]))
        entry["early"].append(float(pin["FF_via_data_ps"]))
    rows = [[gate, len(entry["bits"]), entry["steps"],
             f"{min(entry['SS']):.1f} to {max(entry['SS']):.1f}",
             f"{min(entry['FF']):.1f} to {max(entry['FF']):.1f}", f"{min(entry['early']):.1f}"]
            for gate, entry in sorted(launch.items(), key=lambda item: [
                int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item[0])])]
    lines += ["", "SRAM output register clock groups, launch clock against the top's mean (ps):",
              rst_table(["clock gate", "bits", "delay steps", "SS clock", "FF clock",
                         "FF earliest via data"], rows)]
    return "\n".join(lines)


def main():
    args = parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    sessions = []
    missing = set()
    for mode in args.modes:
        for corner in CORNERS:
            env, absent = session_env(args, mode, corner, Path(f"constraints/harrier_top_{mode}.sdc"))
            missing.update(absent)
            sessions.append((f"{mode}_{corner}".lower(), mode, corner, env))
    if missing:
        print("WINDOW FAIL missing " + ", ".join(sorted(missing)))
        return 1

    for corner in CORNERS:
        env = next(session[3] for session in sessions if session[2] == corner)
        try:
            write_boundary(env["FLAT_TOP_SPEF"], env["FLAT_TILE_SPEF"], "harrier_tile",
                           env["FLAT_BOUNDARY_SPEF"])
        except (OSError, SpefError) as error:
            print(f"WINDOW FAIL boundary nets of {corner}: {error}")
            return 1

    with ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        runs = list(pool.map(
            lambda session: run_session(session[3], out / f"{session[0]}.log", SESSION), sessions))

    reasons = []
    tables = {}
    for (tag, mode, corner, env), (status, seconds) in zip(sessions, runs):
        figures, rows, failed = judge(tag, status, out / f"{tag}.log",
                                      Path(env["FLAT_OUT"]) / "window.csv")
        reasons += failed
        tables[(mode, corner)] = rows
        print(f"{tag}: {len(rows)} pins in {seconds:.0f} s")
    if reasons:
        print("WINDOW FAIL " + "; ".join(reasons[:20]))
        return 1

    report = []
    for mode in args.modes:
        merged = {}
        for corner in CORNERS:
            for row in tables[(mode, corner)]:
                pin = merged.setdefault((row["tile"], row["pin"]), {
                    "tile": row["tile"], "pin": row["pin"], "sector": sector(row), "bit": bit(row)})
                for name, value in row.items():
                    if name not in ("corner", "tile", "pin"):
                        pin[f"{corner}_{name}"] = value
        pins = sorted(merged.values(), key=lambda pin: (pin["sector"], pin["pin"]))
        if any(len(pin) != len(pins[0]) for pin in pins):
            print(f"WINDOW FAIL {mode}: the corners timed different pins")
            return 1
        with open(out / f"broadcast_window_{mode}.csv", "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(pins[0]))
            writer.writeheader()
            writer.writerows(pins)
        report.append(summarize(mode, pins))

    text = "\n\n".join(report)
    (out / "summary.txt").write_text(text + "\n")
    print(text)
    print(f"WINDOW MEASURED {', '.join(args.modes)} at {' and '.join(CORNERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

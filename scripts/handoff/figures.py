#!/usr/bin/env python3
"""Write the integration notes' figures (doc/integration_figures.rst) from one build.

Reads the hand-off views and their work folder (make handoff), the whole sign-off runs of
both levels (build/signoff_tile, build/signoff_top), the power check's summary and the top's
scan simulation. Every figure must be found: a missing file or an unparsed line stops the
script with an error, and nothing is written.
"""

import argparse
import json
import pathlib
import re
import statistics
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SECTORS = 12
SUPPLY_V = 0.7


class Missing(Exception):
    pass


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    return path.read_text()


def find(pattern, text, where, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise Missing(f"no line like '{pattern}' in {where}")
    return match


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def index_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


# --- LEF -------------------------------------------------------------------------------

def lef_pins(path):
    text = read(path)
    size = find(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, path)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect:
                shapes.append((layer, *map(float, rect.groups())))
        if not shapes:
            raise Missing(f"pin {name} has no shape in {path}")
        pins[name] = shapes
    if not pins:
        raise Missing(f"no pins in {path}")
    return width, height, pins


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 <= 0.001:
        return "west"
    if x1 >= width - 0.001:
        return "east"
    if y0 <= 0.001:
        return "south"
    if y1 >= height - 0.001:
        return "north"
    return "inside"


def centre(shape):
    _, x0, y0, x1, y1 = shape
    return (x0 + x1) / 2, (y0 + y1) / 2


# --- Liberty ---------------------------------------------------------------------------

def liberty_pins(path):
    """Capacitance and scalar arcs of each pin: {name: {'cap': fF, arc_type: [values]}}."""
    text = read(path)
    area = float(find(r"^\s*area\s*:\s*([\d.]+)", text, path, re.M).group(1))
    pins = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M)]
    for position, (start, name) in enumerate(starts):
        end = starts[position + 1][0] if position + 1 < len(starts) else len(text)
        body = text[start:end]
        cap = find(r"capacitance\s*:\s*([\d.]+);", body, f"{path} pin {name}")
        entry = {"cap": float(cap.group(1))}
        for arc in re.finditer(r"timing_type\s*:\s*(\w+);(.*?)(?=timing\(\)|\Z)", body, re.S):
            values = [float(v) for v in re.findall(r'values\("([-\d.]+)"\)', arc.group(2))]
            if values:
                entry.setdefault(arc.group(1), []).extend(values)
        pins[name] = entry
    if not pins:
        raise Missing(f"no pins in {path}")
    return area, pins


# --- port slacks written by the hand-off sessions ----------------------------------------

def port_file(path):
    header = {}
    ports = {}
    for line in read(path).splitlines():
        fields = line.split()
        if len(fields) == 2:
            header[fields[0]] = fields[1]
        elif len(fields) == 6:
            name, direction, *figures = fields
            ports[name] = [None if f == "none" else float(f) for f in figures]
        else:
            raise Missing(f"unparsed line in {path}: {line}")
    for key in ("insertion_ps", "reference_pin", "reference_early_ps", "reference_late_ps"):
        if key not in header:
            raise Missing(f"{path} has no {key}")
    return header, ports


def compare_log(path):
    text = read(path)
    verdict = find(r"^LIBERTY (PASS|FAIL) (\w+): (\d+) ports within ([\d.]+) ps", text, path, re.M)
    largest = {}
    spreads = {}
    for match in re.finditer(r"^\s+(\w+)\s+(hold|setup|spread)\s+([-+\d.]+) ps at (\S+)", text, re.M):
        group, kind, value = match.group(1), match.group(2), float(match.group(3))
        if kind == "spread":
            spreads[group] = value
        else:
            largest[group] = max(largest.get(group, 0.0), abs(value))
    if not largest:
        raise Missing(f"no port differences in {path}")
    return verdict.group(1), float(verdict.group(4)), largest, spreads


# --- reports ---------------------------------------------------------------------------

def signoff_report(folder):
    path = pathlib.Path(folder) / "report.json"
    report = json.loads(read(path))
    return report


def figure(report, key, where):
    if key not in report["figures"]:
        raise Missing(f"{where} has no figure {key}")
    return report["figures"][key]


def power_summary(path):
    text = read(path)
    loads = {}
    for match in re.finditer(r"^(block|top|tiles simulated)\s+(workload|idle|quarter)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+([\d.]+)$",
                             text, re.M):
        loads[(match.group(1), match.group(2))] = float(match.group(3))
    for level in ("block", "top", "tiles simulated"):
        for run in ("workload", "idle", "quarter"):
            if (level, run) not in loads:
                raise Missing(f"{path} has no {level} {run} line")
    sram = find(r"^SRAM macros.*workload ([\d.]+) mW, idle ([\d.]+) mW, quarter ([\d.]+) mW", text, path, re.M)
    gated = {m.group(1): (int(m.group(2)), int(m.group(3)), float(m.group(4)))
             for m in re.finditer(r"^gated flops (tile|top)\s+(\d+) of\s+(\d+)\s+([\d.]+)%", text, re.M)}
    if set(gated) != {"tile", "top"}:
        raise Missing(f"{path} lacks the gated-flop lines")
    sources = re.findall(r"^(tile|top): gate-level .*$", text, re.M)
    if len(sources) != 2:
        raise Missing(f"{path} lacks the lines that name the measured databases")
    verdict = find(r"^POWER (PASS|FAIL)", text, path, re.M).group(1)
    return loads, [float(v) for v in sram.groups()], gated, verdict


def scan_chains(path):
    text = read(path)
    chains = {int(m.group(1)): (int(m.group(2)), m.group(3))
              for m in re.finditer(r"^chain (\d+): (\d+) flops, .*?(PASS|FAIL)$", text, re.M)}
    verdict = find(r"^SCAN (PASS|FAIL) (\d+) chains", text, path, re.M)
    if len(chains) != int(verdict.group(2)):
        raise Missing(f"{path}: {len(chains)} chain lines for {verdict.group(2)} chains")
    return chains, verdict.group(1)


# --- output ----------------------------------------------------------------------------

def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value, sign=False):
    return f"{value:+.1f} ps" if sign else f"{value:.1f} ps"


def span(values, unit="um", digits=1):
    low, high = f"{min(values):.{digits}f}", f"{max(values):.{digits}f}"
    return f"{low} {unit}" if low == high else f"{low} to {high} {unit}"


def build(args):
    handoff, work = pathlib.Path(args.handoff), pathlib.Path(args.work)
    out = []
    width, height, pins = lef_pins(handoff / "harrier_top.lef")

    # Pins by edge and layer
    signal = {n: s for n, s in pins.items() if n not in ("VDD", "VSS")}
    edges = {}
    for name, shapes in signal.items():
        edge = edge_of(shapes[0], width, height)
        if edge == "inside":
            raise Missing(f"pin {name} is not on an edge")
        key = (edge, shapes[0][0])
        edges.setdefault(key, set()).add(group_of(name))
        edges.setdefault(("count",) + key, []).append(name)
    pin_rows = []
    for key in sorted(k for k in edges if k[0] != "count"):
        names = edges[("count",) + key]
        pin_rows.append((key[0], key[1], ", ".join(f"``{g}``" for g in sorted(edges[key])), len(names)))
    straps = {net: pins[net] for net in ("VDD", "VSS")}
    for net, shapes in straps.items():
        if {s[0] for s in shapes} != {"M9"}:
            raise Missing(f"{net} has shapes off M9")
        pin_rows.append(("top", "M9", f"``{net}``, {len(shapes)} straps", len(shapes)))

    out.append("Pins\n----\n")
    out.append(table(pin_rows, ("Edge", "Layer", "Ports", "Pins")))
    rows = []
    for sector in (0, SECTORS - 1):
        ys = [centre(signal[n][0])[1] for n in signal
              if (group_of(n) == "in_data" and index_of(n) // 64 == sector)
              or (group_of(n) in ("in_valid", "in_first") and index_of(n) == sector)]
        if len(ys) != 66:
            raise Missing(f"sector {sector} has {len(ys)} west pins, not 66")
        rows.append((f"west, sector {sector} (66 pins)", "pin centres y = " + span(ys)))
    east = [centre(signal[n][0])[1] for n in signal if group_of(n) in ("out_data", "out_valid")]
    rows.append(("east, ``out_data`` and ``out_valid``", "pin centres y = " + span(east)))
    for group in ("scan_in", "clk", "scan_en", "scan_out", "rst_n"):
        xs = [centre(signal[n][0])[0] for n in signal if group_of(n) == group]
        if not xs:
            raise Missing(f"no {group} pin in the LEF")
        rows.append((f"south, ``{group}``", ("x = " + span(xs)) if len(xs) > 1 else f"x = {xs[0]:.1f} um"))
    for net, shapes in straps.items():
        xs = sorted(s[1] for s in shapes)
        pitch = statistics.median(b - a for a, b in zip(xs, xs[1:]))
        strap_width = shapes[0][3] - shapes[0][1]
        rows.append((f"``{net}`` straps", f"{len(shapes)} on M9, {strap_width:.2f} um wide, pitch {pitch:.1f} um, "
                     f"west edges x = {xs[0]:.1f} to {xs[-1]:.1f} um, y = {min(s[2] for s in shapes):.3f} to "
                     f"{max(s[4] for s in shapes):.3f} um"))
    out.append("")
    out.append(table(rows, ("Pins", "Position")))
    out.append(f"\nThe outline is {width:g} x {height:g} um.\n")

    # Port timing
    header_ss, derated_ss = port_file(work / "harrier_top_ss_derated.ports")
    header_ff, derated_ff = port_file(work / "harrier_top_ff_derated.ports")
    nominal = {c: port_file(work / f"harrier_top_{c}.ports")[0] for c in ("ss", "ff")}
    area_ss, lib_ss = liberty_pins(handoff / "harrier_top_ss.lib")
    _, lib_ff = liberty_pins(handoff / "harrier_top_ff.lib")
    compares = {c: compare_log(work / "logs" / f"compare_{c}.log") for c in ("ss", "ff")}
    groups = sorted({group_of(n) for n in derated_ss})
    rows = []
    for group in groups:
        names = [n for n in derated_ss if group_of(n) == group]
        setups = [derated_ss[n][0] for n in names if derated_ss[n][0] is not None]
        holds = [derated_ff[n][1] for n in names if derated_ff.get(n, [None, None])[1] is not None]
        caps = [lib_ss[n]["cap"] for n in names if n in lib_ss]
        spread = [compares[c][3].get(group) for c in ("ss", "ff")]
        rows.append((f"``{group}``", len(names),
                     ps(min(setups), True) if setups and group != "scan_en" else "-",
                     ps(min(holds), True) if holds else "-",
                     span(caps, "fF", 2) if caps and group not in ("out_data", "out_valid", "scan_out") else "-",
                     " / ".join(ps(s) for s in spread) if None not in spread else "-"))
    out.append("Port timing\n-----------\n")
    out.append("Port slacks with sign-off's derates on the routed block (worst port of each group), the\n"
               "input capacitance of the SS model, and the spread between an output's latest and\n"
               "earliest change (SS / FF):\n")
    out.append(table(rows, ("Ports", "Pins", "setup at SS", "hold at FF", "capacitance at SS", "output spread")))
    rows = [(c.upper(), compares[c][0], f"{max(compares[c][2].values()):.2f} ps", f"{compares[c][1]:.1f} ps")
            for c in ("ss", "ff")]
    out.append("\nThe models against the routed database (largest difference in port slack):\n")
    out.append(table(rows, ("Corner", "Check", "largest difference", "tolerance")))
    scan_en = {c: lib for c, lib in (("SS", lib_ss), ("FF", lib_ff))}
    rows = [(c, ps(max(scan_en[c]["scan_en"]["setup_rising"])), ps(max(scan_en[c]["scan_en"]["hold_rising"])))
            for c in ("SS", "FF")]
    out.append("\n``scan_en`` in the models, before and after a rising edge at the ``clk`` pin:\n")
    out.append(table(rows, ("Corner", "setup", "hold")))

    # Clock
    rows = [("mean over the registers", ps(float(nominal["ss"]["insertion_ps"])), ps(float(nominal["ff"]["insertion_ps"])))]
    rows.append(("reference register, early", ps(float(nominal["ss"]["reference_early_ps"])),
                 ps(float(nominal["ff"]["reference_early_ps"]))))
    rows.append(("reference register, late", ps(float(nominal["ss"]["reference_late_ps"])),
                 ps(float(nominal["ff"]["reference_late_ps"]))))
    rows.append(("the same with sign-off's derates, early", ps(float(header_ss["reference_early_ps"])),
                 ps(float(header_ff["reference_early_ps"]))))
    rows.append(("the same with sign-off's derates, late", ps(float(header_ss["reference_late_ps"])),
                 ps(float(header_ff["reference_late_ps"]))))
    rows.append(("``clk`` pin capacitance", f"{lib_ss['clk']['cap']:.2f} fF", f"{lib_ff['clk']['cap']:.2f} fF"))
    for arc in ("min_clock_tree_path", "max_clock_tree_path"):
        rows.append((f"model arc {arc}, rise and fall",
                     " / ".join(ps(v) for v in lib_ss["clk"][arc]), " / ".join(ps(v) for v in lib_ff["clk"][arc])))
    out.append("\nClock\n-----\n")
    out.append(f"Insertion delay from the ``clk`` pin, from the hand-off sessions without the SDC's driver on\n"
               f"the pin; the reference register is ``{nominal['ss']['reference_pin']}``:\n")
    out.append(table(rows, ("Figure", "SS", "FF")))
    top = signoff_report(args.signoff_top)
    tile = signoff_report(args.signoff_tile)
    rows = []
    for corner in ("SS", "TT", "FF"):
        rows.append((f"mean clock arrival at {corner}", ps(1000 * figure(top, f"clock_arrival_clk_func_{corner}_ns", "top"))))
    rows.append(("register skew (sign-off's figure)", ps(1000 * figure(top, "clock_skew_ns", "top"))))
    rows.append(("port registers from the mean (sign-off's figure)", ps(1000 * figure(top, "port_skew_ns", "top"))))
    rows.append(("worst register clock slew (sign-off's figure)", ps(figure(top, "clock_slew_ps", "top"))))
    out.append("\nThe top's whole sign-off run:\n")
    out.append(table(rows, ("Figure", "Value")))

    # Power and IR drop
    loads, sram, gated, power_verdict = power_summary(pathlib.Path(args.power) / "summary.txt")
    full = loads[("block", "workload")]
    rows = [(run, f"{loads[('block', key)]:.1f} mW", f"{100 * loads[('block', key)] / full:.1f}%",
             f"{100 * loads[('tiles simulated', key)] / loads[('tiles simulated', 'workload')]:.1f}%",
             f"{100 * loads[('top', key)] / loads[('top', 'workload')]:.1f}%", f"{value:.1f} mW")
            for run, key, value in (("full load", "workload", sram[0]), ("idle", "idle", sram[1]),
                                    ("25% occupancy", "quarter", sram[2]))]
    out.append("\nPower\n-----\n")
    out.append(f"Standard-cell power at TT from the power check (POWER {power_verdict}), with the SRAMs apart as an\n"
               f"estimate; at full load the standard cells draw {full / SUPPLY_V / 1000:.3f} A at {SUPPLY_V} V:\n")
    out.append(table(rows, ("Load", "block", "of full load", "tiles", "top", "SRAMs (estimate)")))
    out.append(f"\nFlops behind clock gates: tile {gated['tile'][2]:.1f}% ({gated['tile'][0]:,} of {gated['tile'][1]:,}), "
               f"top {gated['top'][2]:.1f}% ({gated['top'][0]:,} of {gated['top'][1]:,}).\n")
    rows = [("tile", f"{figure(tile, 'ir_drop_pct', 'tile'):.2f}%", "1%"),
            ("top", f"{figure(top, 'ir_drop_pct', 'top'):.2f}%", "2%")]
    out.append("Static IR drop in the sign-off runs:\n")
    out.append(table(rows, ("Level", "drop", "share")))

    # Scan
    chains, scan_verdict = scan_chains(pathlib.Path(args.checks) / "scan-sim-top.txt")
    lengths = {}
    for chain, (length, status) in sorted(chains.items()):
        lengths.setdefault(length, []).append(chain)
    rows = [(", ".join(str(c) for c in members) if len(members) < 3 else f"{members[0]} to {members[-1]}",
             f"{length:,} flops") for length, members in sorted(lengths.items(), key=lambda item: item[1][0])]
    out.append("\nScan\n----\n")
    out.append(f"Chain lengths from the top's scan simulation (SCAN {scan_verdict} {len(chains)} chains):\n")
    out.append(table(rows, ("Chains", "Length")))

    # Sign-off
    rows = []
    for name, report in (("harrier_tile", tile), ("harrier_top", top)):
        failed = [n for n, c in report["checks"].items() if c.get("status") == "fail"]
        rows.append((name, f"SIGNOFF {report['verdict']}",
                     ps(1000 * figure(report, "setup_slack_ns", name), True),
                     ps(1000 * figure(report, "hold_slack_ns", name), True),
                     ", ".join(failed) if failed else "-"))
    out.append("\nSign-off\n--------\n")
    out.append(table(rows, ("Level", "Verdict", "worst setup", "worst hold", "failed checks")))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default=str(ROOT / "build" / "handoff"))
    parser.add_argument("--work", default=str(ROOT / "build" / "handoff_work"))
    parser.add_argument("--signoff-top", default=str(ROOT / "build" / "signoff_top"))
    parser.add_argument("--signoff-tile", default=str(ROOT / "build" / "signoff_tile"))
    parser.add_argument("--power", default=str(ROOT / "build" / "power"))
    parser.add_argument("--checks", default=str(ROOT / "build" / "checks"))
    parser.add_argument("--source", required=True, help="the commit and run that built the views, for the heading")
    parser.add_argument("--out", default=str(ROOT / "doc" / "integration_figures.rst"))
    args = parser.parse_args()
    try:
        body = build(args)
    except Missing as error:
        print(f"FIGURES FAIL: {error}")
        return 1
    heading = "Harrier-MPC integration figures"
    text = [heading, "=" * len(heading), "",
            "Generated by ``scripts/handoff/figures.py`` from " + args.source + ": the hand-off views and",
            "their work folder (``make handoff``), the whole sign-off runs of both levels, the power",
            "check and the top's scan simulation. Not edited by hand. The integration notes",
            "(``doc/integration.rst``) explain each figure.", ""]
    pathlib.Path(args.out).write_text("\n".join(text + body) + "\n")
    print(f"FIGURES written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

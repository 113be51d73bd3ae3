#!/usr/bin/env python3
"""Flat timing of harrier_top with the harrier_tile netlists linked in."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from boundary import SpefError, write_boundary

SESSION = Path(__file__).with_name("session.tcl")
CHECKS = {"SS": "setup", "FF": "hold"}
CLASSES = ("in_tile", "tile_to_tile", "tile_to_top", "top_to_tile", "top_only")
NUMBER = r"-?\d+(?:\.\d+)?"


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-dir", default="build/signoff_tile")
    parser.add_argument("--top-dir", default="build/signoff_top")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(CHECKS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--negative", action="store_true",
                        help="run shift/SS at a tenth of the period and pass only if the check fails")
    parser.add_argument("--port-scan-case", action="store_true",
                        help="hold scan_en at 1 on the port, which stops the clock gates (a bad input)")
    return parser.parse_args()


def session_env(args, mode, corner, sdc):
    tile = Path(args.tile_dir)
    top = Path(args.top_dir)
    files = {
        "FLAT_TILE_NETLIST": tile / "layout/final.v",
        "FLAT_TOP_NETLIST": top / "layout/final.v",
        "FLAT_TILE_SPEF": tile / f"parasitics/{corner}.spef",
        "FLAT_TOP_SPEF": top / f"parasitics/{corner}.spef",
        "FLAT_SDC": sdc,
    }
    missing = [str(path) for path in files.values() if not Path(path).is_file()]
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner,
               FLAT_OUT=str(Path(args.out) / f"{mode}_{corner}".lower()),
               FLAT_BOUNDARY_SPEF=str(Path(args.out) / f"boundary_{corner}.spef"))
    env.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    if getattr(args, "port_scan_case", False):
        env["FLAT_PORT_SCAN_CASE"] = "1"
    env.update({name: str(path) for name, path in files.items()})
    return env, missing


def run_session(env, log, script=SESSION):
    started = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    return status, time.time() - started


# Every line of the log and of the coverage reports must be recognized.
def judge(tag, corner, status, log, out):
    figures = {}
    reasons = []
    if status != 0:
        reasons.append(f"{tag} session exited with status {status}")
    expected = [f"{tag}_{CHECKS[corner]}_{name}"
                for name in ("worst_slack_ps", "wns_ps", "tns_ps", "violating_endpoints")]
    expected += [f"{tag}_class_{name}_slack_ps" for name in CLASSES]
    expected += [f"{tag}_{name}" for name in
                 ("unannotated_drivers", "partially_unannotated_drivers", "unloaded_drivers",
                  "registers", "unclocked_registers", "unclocked_tile_registers")]
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("FIGURE "):
            match = re.fullmatch(rf"FIGURE (\w+) ({NUMBER}|none)", line)
            if not match:
                reasons.append(f"{tag} unparsed figure: {line}")
            else:
                figures[match[1]] = match[2]
        elif line.startswith("REFERENCE "):
            figures[f"{tag}_port_reference"] = line.split()[1]
        elif line.strip():
            reasons.append(f"{tag} log: {line.strip()[:200]}")
    for name in expected if status == 0 else []:
        if name not in figures:
            reasons.append(f"{tag} gave no {name}")
        elif figures[name] == "none" and "_class_" not in name:
            reasons.append(f"{tag} {name} is none")

    setup = Path(out) / "check_setup.rpt"
    if not setup.is_file():
        reasons.append(f"{tag} wrote no check_setup report")
    else:
        figures[f"{tag}_unconstrained_endpoints"] = "0"
        for line in setup.read_text().splitlines():
            match = re.fullmatch(r"Warning: There (?:is|are) (\d+) (.+)\.", line)
            if match:
                name = re.sub(r"\W+", "_", match[2]).strip("_")
                figures[f"{tag}_{name}"] = match[1]
            elif line.strip() and not line.startswith(" "):
                reasons.append(f"{tag} unparsed check_setup line: {line}")

    for name in ("unannotated_drivers", "partially_unannotated_drivers"):
        if figures.get(f"{tag}_{name}", "0") not in ("0", "none"):
            reasons.append(f"{tag} has {figures[f'{tag}_{name}']} {name.replace('_', ' ')}")
    if figures.get(f"{tag}_registers") == "0":
        reasons.append(f"{tag} found no register")
    if figures.get(f"{tag}_unclocked_registers", "0") != "0":
        reasons.append(f"{tag} has {figures[f'{tag}_unclocked_registers']} unclocked registers "
                       f"({figures.get(f'{tag}_unclocked_tile_registers', '?')} in the tiles)")
    for name, value in figures.items():
        if re.fullmatch(rf"{tag}_(setup|hold)_worst_slack_ps|{tag}_class_\w+_slack_ps", name) \
                and value != "none" and float(value) < 0:
            reasons.append(f"{name} is {value}")
    return figures, reasons


def negative_sdc(out):
    source = Path("constraints/harrier_top_shift.sdc").read_text()
    cut, count = re.subn(r"(create_clock -name clk -period )(\S+)",
                         lambda match: f"{match[1]}{float(match[2]) / 10:g}", source)
    if count != 1:
        sys.exit("FLAT FAIL the shift SDC has no clock period to cut")
    path = Path(out) / "harrier_top_shift_cut.sdc"
    path.write_text(cut)
    return path


def main():
    args = parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sdcs = {mode: Path(f"constraints/harrier_top_{mode}.sdc") for mode in args.modes}
    if args.negative:
        args.modes, args.corners = ["shift"], ["SS"]
        sdcs = {"shift": negative_sdc(out)}

    sessions = []
    missing = set()
    for mode in args.modes:
        for corner in args.corners:
            env, absent = session_env(args, mode, corner, sdcs[mode])
            missing.update(absent)
            sessions.append((f"{mode}_{corner}".lower(), corner, env))
    if missing:
        print("FLAT FAIL missing " + ", ".join(sorted(missing)))
        return 1

    for corner in args.corners:
        env = next(session[2] for session in sessions if session[1] == corner)
        try:
            count = write_boundary(env["FLAT_TOP_SPEF"], env["FLAT_TILE_SPEF"], "harrier_tile",
                                   env["FLAT_BOUNDARY_SPEF"])
        except (OSError, SpefError) as error:
            print(f"FLAT FAIL boundary nets of {corner}: {error}")
            return 1
        print(f"{corner}: {count} nets joined across the tile boundary")

    with ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        runs = list(pool.map(lambda session: run_session(session[2], out / f"{session[0]}.log"),
                             sessions))

    figures = {}
    reasons = []
    for (tag, corner, env), (status, seconds) in zip(sessions, runs):
        found, failed = judge(tag, corner, status, out / f"{tag}.log", env["FLAT_OUT"])
        figures.update(found)
        figures[f"{tag}_wall_s"] = f"{seconds:.0f}"
        reasons += failed
    summary = "".join(f"{name} {value}\n" for name, value in figures.items())
    verdict = "FLAT PASS" if not reasons else "FLAT FAIL " + "; ".join(reasons[:20])
    if len(reasons) > 20:
        verdict += f"; and {len(reasons) - 20} more"
    (out / "summary.txt").write_text(summary + verdict + "\n")
    print(summary + verdict)

    if args.negative:
        caught = any(reason.startswith("shift_ss_setup_worst_slack_ps is") for reason in reasons)
        print("negative test " + ("passed: the cut period failed the check on setup" if caught
                                  else "FAILED: the cut period did not fail the check on setup"))
        return 0 if caught else 1
    return 0 if not reasons else 1


if __name__ == "__main__":
    sys.exit(main())

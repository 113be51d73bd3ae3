#!/usr/bin/env python3
"""Clock tree slew of one level at every corner and in every mode."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
SHOWN_OVER = 20

RESULT = re.compile(r"^(\w+) (\w+) (\w+) clock_pins (\d+) worst_ps (-?\d+\.\d) "
                    r"limit_ps (\d+\.\d|none) over (\d+)(?: least_slack_ps (-?\d+\.\d))?$")
COUNT = re.compile(r"^(sinks|strays|unlimited|unmeasured) (\d+)$")


def rooted(path):
    """The path from the repository root where it lies inside, since every session runs there."""
    absolute = pathlib.Path(os.path.abspath(path))
    try:
        return absolute.relative_to(ROOT)
    except ValueError:
        return absolute


def run_session(level, corner, mode, arguments):
    out = arguments.out / level / f"{mode}_{corner.lower()}"
    out.mkdir(parents=True, exist_ok=True)
    for name in ("result.txt", "report.txt", "clock_pins.txt"):
        (out / name).unlink(missing_ok=True)
    env = dict(os.environ,
               FLOW_DESIGN=level,
               FLOW_OUT=str(out),
               FLOW_THREADS=str(arguments.threads),
               PLATFORM_DIR=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
               CLOCK_SLEW_DB=str(arguments.db),
               CLOCK_SLEW_SPEF=str(arguments.spef),
               CLOCK_SLEW_CORNER=corner,
               CLOCK_SLEW_MODE=mode,
               CLOCK_SLEW_SDC=str(arguments.sdc.get(mode, "")))
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "clock_slew.tcl")]
    start = time.monotonic()
    with open(out / "session.log", "w") as log:
        # Each session gets its own process group, so that a hung one can be ended whole.
        process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return judge(level, corner, mode, out, status, time.monotonic() - start)


def judge(level, corner, mode, out, status, seconds):
    expected = (level.removeprefix("harrier_"), mode, corner.lower())
    session = {"name": " ".join(expected), "out": out, "seconds": seconds, "problems": [], "over": 0,
               "line": None}
    problems = session["problems"]
    log = out / "session.log"
    if status is None:
        problems.append(f"did not finish within the time allowed (see {log})")
        return session
    if status != 0:
        problems.append(f"stopped with status {status} (see {log})")
        return session
    result = out / "result.txt"
    if not result.is_file():
        problems.append(f"left no result (see {log})")
        return session

    lines = result.read_text().splitlines()
    match = RESULT.match(lines[0]) if lines else None
    if not match or match.groups()[:3] != expected:
        problems.append(f"wrote a result line that cannot be read: {lines[:1]}")
        return session
    counts = {}
    for line in lines[1:]:
        found = COUNT.match(line)
        if not found:
            problems.append(f"wrote a count that cannot be read: {line!r}")
            return session
        counts[found.group(1)] = int(found.group(2))
    if set(counts) != {"sinks", "strays", "unlimited", "unmeasured"}:
        problems.append(f"wrote counts {sorted(counts)}, not the four expected")
        return session

    session["line"] = lines[0]
    session["over"] = int(match.group(7))
    if int(match.group(4)) == 0 or counts["sinks"] == 0:
        problems.append("found no clock pins")
    if counts["strays"]:
        problems.append(f"the clock reaches {counts['strays']} pins that are not clock pins")
    if counts["unlimited"]:
        problems.append(f"{counts['unlimited']} pins have no slew limit")
    if counts["unmeasured"]:
        problems.append(f"{counts['unmeasured']} pins have no slew")
    return session


def show(session):
    print(f"== {session['name']} ({session['seconds']:.0f} s)")
    report = session["out"] / "report.txt"
    if session["line"] is None or not report.is_file():
        for problem in session["problems"]:
            print(f"session {problem}")
        log = session["out"] / "session.log"
        if log.is_file():
            print("\n".join(log.read_text(errors="replace").splitlines()[-10:]))
        print()
        return
    lines = report.read_text().splitlines()
    if "Pins over their limit (ps):" in lines:
        cut = lines.index("Pins over their limit (ps):") + 2 + SHOWN_OVER
        if len(lines) > cut:
            lines = lines[:cut] + [f"... {len(lines) - cut} more in {report}"]
    print("\n".join(lines))
    for problem in session["problems"]:
        print(f"session {problem}")
    print()


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("level", choices=["harrier_tile", "harrier_top"])
parser.add_argument("--db", type=pathlib.Path, help="final database, by default build/LEVEL/8_final.odb")
parser.add_argument("--spef", type=pathlib.Path, help="parasitics, by default build/LEVEL/8_final.spef")
parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                    help="constraints to read in a mode instead of the level's own")
parser.add_argument("--jobs", type=int, default=3, help="sessions at a time")
parser.add_argument("--threads", type=int, default=3, help="threads of each session")
parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed to one session")
parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/checks/clock_slew"))
arguments = parser.parse_args()

level = arguments.level
arguments.db = rooted(arguments.db or ROOT / "build" / level / "8_final.odb")
arguments.spef = rooted(arguments.spef or ROOT / "build" / level / "8_final.spef")
arguments.out = rooted(arguments.out)
overrides = {}
for item in arguments.sdc:
    mode, _, path = item.partition("=")
    if mode not in MODES or not path:
        parser.error(f"--sdc takes MODE=FILE with a mode of {MODES}, not {item}")
    overrides[mode] = rooted(path)
arguments.sdc = overrides
os.chdir(ROOT)

summary_path = arguments.out / level / "summary.txt"
summary_path.parent.mkdir(parents=True, exist_ok=True)
summary_path.unlink(missing_ok=True)

missing = [path for path in [arguments.db, arguments.spef, *overrides.values()] if not path.is_file()]
if missing:
    verdict = f"CLOCK SLEW FAIL missing {' '.join(str(path) for path in missing)}"
    summary_path.write_text(verdict + "\n")
    print(verdict)
    sys.exit(1)

print(f"{level}: database {arguments.db}, parasitics {arguments.spef}, "
      f"{len(arguments.corners) * len(arguments.modes)} sessions, {arguments.jobs} at a time")
plan = [(corner, mode) for mode in arguments.modes for corner in arguments.corners]
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    sessions = list(pool.map(lambda item: run_session(level, *item, arguments), plan))

summary = []
problems = []
over_pins = 0
over_sessions = 0
for session in sessions:
    show(session)
    if session["line"] is not None:
        summary.append(f"{session['line']} seconds {session['seconds']:.0f}")
    else:
        summary.append(f"{session['name']} failed: {'; '.join(session['problems'])}")
    problems += [f"{session['name']} {problem}" for problem in session["problems"]]
    if session["over"]:
        over_pins += session["over"]
        over_sessions += 1

if over_pins:
    problems.insert(0, f"{over_pins} pins over their limit in {over_sessions} of {len(sessions)} sessions")
verdict = f"CLOCK SLEW FAIL {'; '.join(problems)}" if problems else "CLOCK SLEW PASS"
summary.append(verdict)
summary_path.write_text("\n".join(summary) + "\n")
print(f"Summary ({summary_path})")
print("\n".join(summary))
sys.exit(1 if problems else 0)

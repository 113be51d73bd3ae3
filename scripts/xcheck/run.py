#!/usr/bin/env python3
"""Four-state reset check of harrier_top in Icarus, on the RTL or with given files in place of RTL modules."""

import argparse
import concurrent.futures
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "power"))
import cell_models  # noqa: E402

HARNESS = ROOT / "scripts" / "xcheck" / "xcheck_tb.sv"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
CELL = re.compile(r"\b\w+_ASAP7_75t_(R|L|SL)\b")


class CheckFailed(Exception):
    pass


def log(text):
    print(text, flush=True)


def modules_of(path):
    return set(MODULE.findall(path.read_text(errors="replace")))


def stimulus_lines(cases, name):
    path = cases / f"{name}.len"
    if not path.exists():
        raise CheckFailed(f"{path} is missing")
    return int(path.read_text().split()[0], 16)


def sources(replacements, out):
    """RTL files, less those whose modules a given file defines, and the defines that follow."""
    replaced = set()
    netlist_modules = set()
    for path in replacements:
        if not path.exists():
            raise CheckFailed(f"{path} does not exist")
        defined = modules_of(path)
        if not defined:
            raise CheckFailed(f"{path} defines no module")
        replaced |= defined
        if CELL.search(path.read_text(errors="replace")):
            netlist_modules |= defined

    files = [HARNESS]
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        if not modules_of(path) & replaced:
            files.append(path)
    files += replacements
    files.append(ROOT / "rtl" / "sim" / "fakeram7_64x256.sv")

    # A netlist brings the kit's cells, whose clock gate then also serves the RTL.
    if netlist_modules:
        files.append(cell_models.write_models(out / "cells" / "asap7_cells.v"))
    else:
        files.append(ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv")

    defines = []
    if "harrier_top" in netlist_modules:
        defines += ["FLAT_TOP", "TILE_NETLIST"]
    elif "harrier_tile" in netlist_modules:
        defines.append("TILE_NETLIST")
    return files, defines


def compile_harness(files, defines, out):
    digest = hashlib.sha256()
    for path in files:
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    digest.update(" ".join(defines).encode())
    binary = out / "xcheck.vvp"
    stamp = out / "xcheck.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        log("compile: up to date")
        return binary

    log(f"compile: {len(files)} files{', defines ' + ' '.join(defines) if defines else ''}")
    started = time.time()
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "xcheck_tb"]
    command += [f"-D{define}" for define in defines]
    command += [str(path) for path in files]
    with open(out / "compile.log", "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        binary.unlink(missing_ok=True)
        errors = [line for line in (out / "compile.log").read_text().splitlines() if "error" in line.lower()]
        raise CheckFailed("the harness does not compile, see " + str(out / "compile.log") + "\n" + "\n".join(errors[:15]))
    stamp.write_text(digest.hexdigest())
    log(f"compile: done in {time.time() - started:.0f} s")
    return binary


def simulate(binary, out, label, arguments):
    started = time.time()
    logfile = out / f"{label}.log"
    with open(logfile, "w") as output:
        result = subprocess.run(["vvp", "-n", str(binary), *arguments], cwd=ROOT,
                                stdout=output, stderr=subprocess.STDOUT)
    text = logfile.read_text(errors="replace")
    seconds = time.time() - started
    findings = [line for line in text.splitlines() if line.startswith(("X ", "NOTE "))]
    if "XCHECK PASS" in text and result.returncode == 0:
        return label, True, seconds, findings, text
    if "XCHECK FAIL" not in text:
        findings.append(f"the simulation stopped early (code {result.returncode}), see {logfile}")
    return label, False, seconds, findings, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("replacements", nargs="*", help="netlists or edited copies that replace RTL modules")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="folder of the bench vectors")
    parser.add_argument("--out", default=str(ROOT / "build" / "xcheck"), help="output folder")
    parser.add_argument("--workload-cycles", type=int, default=1500, help="stimulus lines of the traffic run")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time, at most 4")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").unlink(missing_ok=True)
    os.environ["TMPDIR"] = "/tmp"
    cases = pathlib.Path(arguments.cases).resolve()
    started = time.time()

    try:
        replacements = [pathlib.Path(path).resolve() for path in arguments.replacements]
        files, defines = sources(replacements, out)
        binary = compile_harness(files, defines, out)

        phase = cases / "reset_phase26.stim"
        workload = cases / "workload.stim"
        phase_lines = stimulus_lines(cases, "reset_phase26")
        workload_lines = min(arguments.workload_cycles, stimulus_lines(cases, "workload"))
        runs = [
            ("reset_phase26", [f"+stim={phase}", f"+lines={phase_lines}"]),
            ("reset_phase26_x_inputs", [f"+stim={phase}", f"+lines={phase_lines}", "+x_inputs"]),
            ("reset_phase26_sram_unknown", [f"+stim={phase}", f"+lines={phase_lines}", "+sram_unknown"]),
            ("workload", [f"+stim={workload}", f"+lines={workload_lines}"]),
        ]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
            results = list(pool.map(lambda run: simulate(binary, out, *run), runs))
    except CheckFailed as failure:
        message = f"XCHECK FAIL: {failure}"
        (out / "summary.txt").write_text(message + "\n")
        log(message)
        return 1

    lines = [f"design: {'RTL' if not replacements else 'RTL with ' + ', '.join(str(path) for path in replacements)}"]
    for label, passed, seconds, findings, _ in results:
        lines.append(f"{label:<28} {'pass' if passed else 'FAIL'}  {seconds:6.0f} s")
        lines += [f"    {finding}" for finding in findings[:20]]
    failed = [label for label, passed, *_ in results if not passed]
    lines.append("XCHECK PASS" if not failed else "XCHECK FAIL: " + ", ".join(failed))
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    log(text.rstrip())
    log(f"run time {time.time() - started:.0f} s")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())

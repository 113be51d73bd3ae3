#!/usr/bin/env python3
"""Port slacks on the Liberty model against the routed database's, within a tolerance."""

import argparse
import re
import sys


def read_ports(path):
    ports = {}
    insertion = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "insertion_ps":
                insertion = float(words[1])
            if len(words) != 6:
                continue
            ports[words[0]] = {"direction": words[1], "max": words[2], "min": words[3],
                               "latest": words[4], "earliest": words[5]}
    if not ports:
        raise SystemExit(f"{path} lists no port")
    return insertion, ports


def model_facts(liberty, lef):
    # Area against the LEF's outline, and a capacitance on every input pin
    findings = []
    with open(liberty) as handle:
        text = handle.read()
    with open(lef) as handle:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
    area = re.findall(r"^\s*area\s*:\s*([0-9.eE+-]+)", text, re.M)
    if len(area) != 1 or size is None:
        findings.append(f"{liberty} has {len(area)} area entries, or the LEF no SIZE")
    elif abs(float(area[0]) - float(size.group(1)) * float(size.group(2))) > 0.01:
        findings.append(f"model area {area[0]} um2 differs from the LEF's {size.group(1)} x {size.group(2)} um")
    pins = re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*input\s*;\s*capacitance\s*:\s*([0-9.]+)',
                      text)
    inputs = [name for name, _ in pins if name not in ("VDD", "VSS")]
    bare = [name for name, capacitance in pins if name not in ("VDD", "VSS") and float(capacitance) <= 0.0]
    if not inputs:
        findings.append(f"{liberty} has no input pin with a capacitance")
    if bare:
        findings.append(f"{len(bare)} input pins have no capacitance, for example {bare[:3]}")
    return findings, len(inputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="port slacks of the routed database, without derates")
    parser.add_argument("model", help="port slacks of the model read with the hand-off SDC")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    insertion, database = read_ports(args.database)
    _, model = read_ports(args.model)
    findings, inputs = model_facts(args.liberty, args.lef)
    worst = {}
    for name in sorted(set(database) | set(model)):
        if name not in model:
            findings.append(f"{name} is timed in the database but is no port of the model")
            continue
        if name not in database:
            findings.append(f"{name} is a port of the model but not of the database")
            continue
        group = name.split("[")[0]
        for side, check in (("max", "setup"), ("min", "hold")):
            expected = database[name][side]
            found = model[name][side]
            if expected == "none" or found == "none":
                if expected != found:
                    findings.append(f"{name} {check}: database {expected}, model {found}")
                continue
            # An output's model arc is its latest change, so on the hold side the model is
            # later than the block by the spread between its latest and earliest change.
            spread = 0.0
            if check == "hold" and database[name]["direction"] == "output":
                spread = float(database[name]["latest"]) - float(database[name]["earliest"])
                key = (group, "spread")
                if key not in worst or spread > worst[key][0]:
                    worst[key] = (spread, name, float(expected))
            difference = float(found) - float(expected) - spread
            key = (group, check)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, name, float(expected))
            if abs(difference) > args.tolerance:
                findings.append(f"{name} {check}: model {found} ps, database {expected} ps, "
                                f"{difference:+.2f} ps")

    print(f"{args.label}: {inputs} input pins with a capacitance; mean clock insertion {insertion} ps")
    print("largest difference in slack, model minus database (hold at outputs less the spread"
          " between the latest and earliest change), and the largest such spread:")
    for (group, check), (difference, name, expected) in sorted(worst.items()):
        print(f"  {group:10s} {check:5s} {difference:+7.2f} ps at {name} (database slack {expected:.2f} ps)")
    for finding in findings[:40]:
        print(f"FAIL {finding}")
    if len(findings) > 40:
        print(f"FAIL ... and {len(findings) - 40} more")
    if findings:
        ports = len({finding.split()[0] for finding in findings})
        print(f"LIBERTY FAIL {args.label}: {ports} of {len(database)} ports differ by more "
              f"than {args.tolerance} ps or are missing")
        return 1
    print(f"LIBERTY PASS {args.label}: {len(database)} ports within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

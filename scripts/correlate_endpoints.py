#!/usr/bin/env python3
"""Flow against sign-off slack at sign-off's worst endpoints.

usage: correlate_endpoints.py SIGNOFF_TSV FLOW_REPORT {min|max} [--count N] [--table OUT.tsv]

SIGNOFF_TSV is the timer's facts file of one corner of a sign-off record, FLOW_REPORT
a report_checks -format end listing of every endpoint at the same corner, in ps.
"""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
PORT_ROW = re.compile(r"^(\S+) \((input|output)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
SKIPPED = re.compile(r"^(max_delay/setup|min_delay/hold) group |^\s*Required\s+Actual|^Endpoint\s|^-+$|^\s*$|^No paths found")


def signoff_slacks(path, side):
    slacks = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            pin, slack = fields[5], float(fields[4]) * 1e3
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        raise SystemExit(f"{path}: no '{side}' slack lines")
    return slacks


def flow_slacks(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = ROW.match(line) or PORT_ROW.match(line)
            if match:
                pin, slack = match.group(1), float(match.group(5))
                slacks[pin] = min(slack, slacks.get(pin, slack))
            elif not SKIPPED.match(line):
                raise SystemExit(f"{path}:{number}: unparsed line: {line}")
    if not slacks:
        raise SystemExit(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff")
    parser.add_argument("flow")
    parser.add_argument("side", choices=("min", "max"))
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--table")
    args = parser.parse_args()

    signoff = signoff_slacks(args.signoff, args.side)
    flow = flow_slacks(args.flow)
    worst = sorted(signoff, key=lambda pin: (signoff[pin], pin))[:args.count]
    missing = [pin for pin in worst if pin not in flow]
    if missing:
        raise SystemExit(f"{len(missing)} of sign-off's worst endpoints are not in {args.flow}, e.g. {missing[0]}")

    rows = [(pin, flow[pin], signoff[pin], flow[pin] - signoff[pin]) for pin in worst]
    differences = [row[3] for row in rows]
    above = sum(1 for d in differences if d > 0)
    largest = max(rows, key=lambda row: row[3])
    smallest = min(rows, key=lambda row: row[3])
    print(f"endpoints {len(rows)}, sign-off {rows[0][2]:.2f} to {rows[-1][2]:.2f} ps")
    print(f"flow - sign-off: mean {sum(differences) / len(rows):+.2f}, "
          f"largest {largest[3]:+.2f} ({largest[0]}), smallest {smallest[3]:+.2f} ({smallest[0]})")
    print(f"flow above sign-off at {above} endpoints")
    flow_worst = min(flow.values())
    signoff_worst = min(signoff.values())
    print(f"worst: flow {flow_worst:.2f}, sign-off {signoff_worst:.2f}")

    if args.table:
        with open(args.table, "w") as out:
            out.write("endpoint\tflow_ps\tsignoff_ps\tdifference_ps\n")
            for pin, flow_ps, signoff_ps, difference in rows:
                out.write(f"{pin}\t{flow_ps:.2f}\t{signoff_ps:.2f}\t{difference:+.2f}\n")


if __name__ == "__main__":
    sys.exit(main())

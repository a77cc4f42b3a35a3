#!/usr/bin/env python3
"""Windows of sign-off's DRC grid that hold the ECO's rerouted nets, and which of them the DRC draws checked.

usage: scripts/status_drc_windows.py FINAL.def START.def DRC_SEEDS_DIR [--out FILE]

A net is rerouted when its wiring in FINAL differs from START's, or it is
new. The die is cut into 30 columns by 20 lines, as sign-off's drc check
cuts it, and a window holds a rerouted net when a wire end or via of the
net's new wiring lies in it.
DRC_SEEDS_DIR holds the windows-*.txt lists that make drc_windows writes for
each draw; a window named in none of them is unchecked.
"""
import argparse
import re
import sys
from pathlib import Path

COLUMNS, LINES = 30, 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final")
    parser.add_argument("start")
    parser.add_argument("seeds")
    parser.add_argument("--out")
    args = parser.parse_args()
    text = Path(args.final).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    def wiring(def_text):
        start, end = def_text.find("\nNETS "), def_text.find("\nEND NETS")
        if start < 0 or end < 0:
            sys.exit("status_drc_windows: FAIL, a DEF without a NETS section")
        nets = {}
        for match in re.finditer(r"\n    - (\S+) (.*?);", def_text[start:end], re.S):
            lines = match.group(2).split("\n")
            nets[match.group(1)] = frozenset(line.strip().replace("+ ROUTED", "NEW") for line in lines
                                             if line.strip().startswith(("+ ROUTED", "NEW")))
        return nets
    final, start = wiring(text), wiring(Path(args.start).read_text())
    names = {name for name, shapes in final.items() if start.get(name) != shapes}
    if not names:
        sys.exit("status_drc_windows: FAIL, no net differs from the start")
    windows = {}
    for name in names:
        for point in re.finditer(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)", " ".join(final[name])):
            x, y = int(point.group(1)), int(point.group(2))
            window = (min(COLUMNS - 1, (x - x0) * COLUMNS // (x1 - x0)), min(LINES - 1, (y - y0) * LINES // (y1 - y0)))
            windows.setdefault(window, set()).add(name)
    lists = sorted(Path(args.seeds).glob("windows-*.txt"))
    lists = [path for path in lists if path.name != "windows-unchecked.txt"]
    if not lists:
        sys.exit(f"status_drc_windows: FAIL, no window lists in {args.seeds}")
    covered = {}
    for path in lists:
        for line in path.read_text().split("\n"):
            if line.strip():
                column, row = map(int, line.split())
                covered.setdefault((column, row), []).append(path.stem[len("windows-"):])
    report = [f"{'window':>8s}  {'nets':>4s}  checked by"]
    for window in sorted(windows):
        report.append(f"{window[0]:3d} {window[1]:3d}  {len(windows[window]):4d}  {', '.join(covered.get(window, [])) or '-'}")
    unchecked = [window for window in windows if window not in covered]
    report.append(f"status_drc_windows: {len(windows)} windows hold the {len(names)} rerouted nets, "
                  f"{len(windows) - len(unchecked)} checked by {len(lists)} draws, {len(unchecked)} unchecked")
    output = "\n".join(report) + "\n"
    if args.out:
        Path(args.out).write_text(output)
    print(output, end="")


if __name__ == "__main__":
    main()

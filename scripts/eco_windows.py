#!/usr/bin/env python3
"""The 10 um DRC windows that an ECO changed, and those that DRC runs have not checked.

A window is changed when it holds a cell that the ECO added or a wire of a net
that it rerouted. Checked windows come from the drc_windows lists
(windows-RUN.txt, one "column line" pair a line) of the runs named.
"""
import argparse
import math
import re
import sys
from pathlib import Path

WINDOW = 10.0


def components(path):
    found, units, die, section = {}, 1000, None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            section = "COMPONENTS"
            continue
        if section == "COMPONENTS" and words[:2] == ["END", "COMPONENTS"]:
            break
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = [value / units for value in numbers[:4]]
        elif section == "COMPONENTS" and words[0] == "-" and not words[2].startswith(("FILLER", "TAPCELL", "DECAP")):
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                found[words[1]] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return found, units, die


def net_points(path, names, units):
    """Every routing point of the named nets."""
    points, current, section = [], None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            section = "NETS"
            continue
        if section != "NETS":
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if words[0] == "-":
            current = words[1] in names
        if current:
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", line):
                if x != "*" and y != "*":
                    points.append((int(x) / units, int(y) / units))
                elif points:
                    points.append((points[-1][0] if x == "*" else int(x) / units,
                                   points[-1][1] if y == "*" else int(y) / units))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def", type=Path)
    parser.add_argument("eco_def", type=Path)
    parser.add_argument("touched_nets", type=Path, help="the ECO's list of rerouted nets")
    parser.add_argument("--checked", nargs="*", type=Path, default=[], help="windows-RUN.txt lists of DRC runs")
    args = parser.parse_args()

    start, _, _ = components(args.start_def)
    final, units, die = components(args.eco_def)
    x0, y0, x1, y1 = die
    columns, lines = math.ceil(round(x1 - x0, 1) / WINDOW), math.ceil(round(y1 - y0, 1) / WINDOW)

    def window(x, y):
        return (max(0, min(columns - 1, int((x - x0) // WINDOW))), max(0, min(lines - 1, int((y - y0) // WINDOW))))

    added = [place for name, place in final.items() if name not in start]
    cells = {window(x, y) for x, y in added}
    names = {name.replace("[", "\\[").replace("]", "\\]") for name in args.touched_nets.read_text().split()}
    names |= set(args.touched_nets.read_text().split())
    wires = {window(x, y) for x, y in net_points(args.eco_def, names, units)}
    changed = cells | wires
    print(f"eco_windows: {len(added)} added cells in {len(cells)} windows, rerouted nets in {len(wires)} windows, "
          f"{len(changed)} of {columns * lines} windows changed")
    if not args.checked:
        return 0
    checked = set()
    for path in args.checked:
        for line in path.read_text().splitlines():
            column, row = line.split()
            checked.add((int(column), int(row)))
    unchecked = sorted(changed - checked)
    print(f"eco_windows: {len(changed) - len(unchecked)} changed windows checked by {len(args.checked)} DRC runs, "
          f"{len(unchecked)} not checked")
    for column, row in unchecked:
        print(f"  unchecked window {column} {row}: x {x0 + column * WINDOW:.0f} to {x0 + (column + 1) * WINDOW:.0f} um, "
              f"y {y0 + row * WINDOW:.0f} to {y0 + (row + 1) * WINDOW:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

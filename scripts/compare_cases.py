#!/usr/bin/env python3
"""Checks that regenerated bench cases keep every line of the committed ones."""

import argparse
import bisect
import os
import sys
from collections import Counter

# Reads whose expected value may change with the STATUS event flags
CHANGING = {"0000": "ID", "0004": "STATUS"}
TRAFFIC = ("sec", "iq", "rst")


def kind(line):
    return "note" if line.startswith("#") else line.split()[0]


def key(line):
    """What must stay equal for a line to count as kept."""
    fields = line.split()
    if fields[0] == "rd":
        return " ".join(fields[:3])
    if fields[0] == "end":
        return "end"
    return line


def read_lines(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip()]


def compare(name, old, new, same_traffic):
    errors = []
    kept = 0
    changed = Counter()
    added = Counter()
    position = 0
    places = {}
    for index, line in enumerate(new):
        places.setdefault(key(line), []).append(index)

    for number, line in enumerate(old, 1):
        candidates = places.get(key(line), [])
        next_place = bisect.bisect_left(candidates, position)
        if next_place == len(candidates):
            errors.append(f"line {number} of release 2.0 is missing or out of order: {line}")
            continue
        found = candidates[next_place]
        for skipped in new[position:found]:
            added[kind(skipped)] += 1
        position = found + 1
        kept += 1

        other = new[found]
        fields = line.split()
        if fields[0] == "rd" and other != line:
            if fields[2] in CHANGING:
                changed[CHANGING[fields[2]]] += 1
            else:
                errors.append(f"line {number}: expected read of {fields[2]} changed: {line} -> {other}")
        elif fields[0] == "end" and int(other.split()[1]) < int(fields[1]):
            errors.append(f"the run ends earlier: {line} -> {other}")
    for line in new[position:]:
        added[kind(line)] += 1

    if name in same_traffic:
        for word in TRAFFIC:
            if added[word]:
                errors.append(f"{added[word]} {word} lines added to a run whose traffic must stay")

    old_end = next((line for line in old if line.startswith("end ")), "end ?")
    new_end = next((line for line in new if line.startswith("end ")), "end ?")
    summary = f"{name}: {kept} of {len(old)} lines kept, {sum(added.values())} added"
    if added:
        summary += " (" + ", ".join(f"{word} {count}" for word, count in sorted(added.items())) + ")"
    summary += ", expected reads changed: " + (
        ", ".join(f"{what} {count}" for what, count in sorted(changed.items())) or "none")
    if old_end != new_end:
        summary += f", {old_end} -> {new_end.split()[1]}"
    return summary, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="folder of the committed cases")
    parser.add_argument("new", help="folder of the regenerated cases")
    parser.add_argument("--same-traffic", action="append", default=[], metavar="RUN",
                        help="run that may gain register accesses but no beats, IQ transfers or resets")
    arguments = parser.parse_args()

    names = sorted(name[:-5] for name in os.listdir(arguments.old) if name.endswith(".case"))
    regenerated = sorted(name[:-5] for name in os.listdir(arguments.new) if name.endswith(".case"))
    failed = False
    if not names:
        print(f"compare_cases: no cases in {arguments.old}")
        return 1
    if names != regenerated:
        print(f"compare_cases: the runs differ: {names} against {regenerated}")
        failed = True

    for name in names:
        path = os.path.join(arguments.new, name + ".case")
        if not os.path.exists(path):
            continue
        summary, errors = compare(name, read_lines(os.path.join(arguments.old, name + ".case")),
                                  read_lines(path), arguments.same_traffic)
        print(summary)
        for error in errors[:10]:
            print(f"  ERROR {error}")
        if len(errors) > 10:
            print(f"  ... {len(errors) - 10} more")
        failed = failed or bool(errors)

    print("compare_cases: FAIL" if failed else f"compare_cases: PASS, {len(names)} runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Overflowed gcell edges of the global route stage, from its log."""
import argparse
import re
import sys


def full_route_overflow(text):
    """Edges over the adjusted capacity in the full global route and after repair."""
    marker = "Final congestion report"
    if marker not in text:
        raise ValueError("no final congestion report in the log")
    before, after = text.split(marker, 1)
    edges = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", before)
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", after, re.M)
    if not total:
        raise ValueError("no Total row in the final congestion report")
    overflow_tracks = int(total.group(3))
    if edges:
        full = int(edges[-1][0])
    elif overflow_tracks != 0:
        raise ValueError(f"the report gives {overflow_tracks} tracks of overflow but no edge count")
    else:
        full = 0
    # The repair's incremental route reports only edges that stay over.
    if "Design area" not in after:
        raise ValueError("the log ends before the repaired route's area report")
    repaired = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity", after)
    return full, int(repaired[-1]) if repaired else 0


def eco_route_overflow(text):
    """Edges over the adjusted capacity in an ECO's incremental global route, which opens and closes a
    session of edits; the router reports edges that stay over when it closes one."""
    runs = [match.end() for match in re.finditer(r"global_route: wall", text)]
    if len(runs) < 2:
        raise ValueError("the log holds no closed incremental global route")
    if "detailed_route: wall" not in text[runs[-1]:]:
        raise ValueError("the log ends before detailed routing")
    edges = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity", text[runs[0]:])
    return int(edges[-1]) if edges else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--max", type=int, required=True, help="most overflowed edges allowed")
    parser.add_argument("--eco", action="store_true", help="the log of an ECO's incremental route")
    args = parser.parse_args()
    if args.eco:
        try:
            edges = eco_route_overflow(open(args.log).read())
        except (OSError, ValueError) as error:
            print(f"route_overflow: FAIL, cannot read {args.log}: {error}")
            return 1
        verdict = "PASS" if edges <= args.max else "FAIL"
        print(f"route_overflow: {verdict}, {edges} gcell edges over capacity after the ECO's incremental "
              f"global route (at most {args.max})")
        return 0 if verdict == "PASS" else 1
    try:
        full, repaired = full_route_overflow(open(args.log).read())
    except (OSError, ValueError) as error:
        print(f"route_overflow: FAIL, cannot read {args.log}: {error}")
        return 1
    verdict = "PASS" if repaired <= args.max else "FAIL"
    print(f"route_overflow: {verdict}, {repaired} gcell edges over capacity in the global route that "
          f"detailed routing follows (at most {args.max}), {full} in its first pass before the repair")
    return 0 if verdict == "PASS" else 1

if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Two sets of port slacks, such as the Liberty model's against the flat block's; fails on any difference over the limit."""

import argparse
import sys
from pathlib import Path


def read(path):
    slacks = {}
    for line in path.read_text().splitlines():
        port, side, slack = line.split("\t")
        slacks[(port, side)] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", type=Path, required=True)
    parser.add_argument("--model", type=Path, required=True)
    parser.add_argument("--limit", type=float, default=10.0, help="ps")
    parser.add_argument("--label", default="")
    parser.add_argument("--names", nargs=2, default=["flat", "model"], metavar=("FLAT", "MODEL"),
                        help="what the two sides are called in the messages")
    parser.add_argument("--show", nargs="*", default=[], help="ports to print")
    parser.add_argument("--skip", nargs="*", default=[], help="ports the model cannot hold")
    args = parser.parse_args()

    flat = {key: value for key, value in read(args.flat).items() if key[0] not in args.skip}
    model = {key: value for key, value in read(args.model).items() if key[0] not in args.skip}
    first, second = args.names
    failures = []
    missing = sorted(set(flat) ^ set(model))
    for port, side in missing:
        where = first if (port, side) in flat else second
        failures.append(f"{port} {side}: only in {where}")
    worst = (0.0, None)
    for key in sorted(set(flat) & set(model)):
        difference = model[key] - flat[key]
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > args.limit:
            failures.append(f"{key[0]} {key[1]}: {first} {flat[key]:.2f}, {second} {model[key]:.2f} ps")
        if key[0] in args.show:
            print(f"{args.label}\t{key[0]}\t{key[1]}\t{flat[key]:.2f}\t{model[key]:.2f}\t{difference:+.2f}")
    if not flat:
        failures.append(f"no port slack in {args.flat}")
    for failure in failures[:20]:
        print(f"compare: FAIL {args.label} {failure}")
    compared = len(set(flat) & set(model))
    detail = f"{worst[1][0]} {worst[1][1]}" if worst[1] else "none"
    print(f"compare: {args.label} {compared} port checks, largest difference {worst[0]:+.2f} ps ({detail}), "
          f"{len(failures)} over {args.limit:g} ps or unmatched")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

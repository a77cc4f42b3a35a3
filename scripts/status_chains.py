#!/usr/bin/env python3
"""Scan chain record of the STATUS flag ECO: release 2.0's record with each joined flag register.

usage: scripts/status_chains.py CHAINS JOINS OUT

JOINS lists 'before flag after' per line, as the ECO joined them. Each flag
register goes in after 'before', whose successor must be 'after' or a flag
register joined ahead of it.
"""
import re
import sys


def key(name):
    return name.replace("\\", "")


def main():
    chains_path, joins_path, out_path = sys.argv[1:4]
    chains = []
    for line in open(chains_path):
        if line.startswith("chain "):
            chains.append([line.split(), []])
        elif line.strip():
            chains[-1][1].append(line.strip())
    for line in open(joins_path):
        before, flag, after = line.split()
        for header, members in chains:
            names = [key(member) for member in members]
            if key(before) in names:
                position = names.index(key(before)) + 1
                if key(members[position]) != key(after):
                    sys.exit(f"status_chains: FAIL, {after} does not follow {before} in chain {header[1]}")
                members.insert(position, flag)
                header[3] = str(int(header[3]) + 1)
                break
        else:
            sys.exit(f"status_chains: FAIL, {before} is on no chain")
    with open(out_path, "w") as out:
        for header, members in chains:
            out.write(" ".join(header) + "\n")
            for member in members:
                out.write(f"  {member}\n")
    print(f"status_chains: {sum(1 for _ in open(joins_path))} flag registers joined")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy of a netlist with registers renamed after a map, for an equivalence proof.

usage: scripts/rename_registers.py MAP NETLIST OUT

MAP has one 'instance register' pair a line, such as the ECO's record of
the spare flip-flops that now hold RTL registers. Each instance is renamed
to the register's name as synthesis writes it ('$_DFF_P_' appended), so
that the proof can pair it by name. Every instance must occur exactly once.
"""
import re
import sys


def main():
    mapping, netlist, out = sys.argv[1:4]
    text = open(netlist).read()
    pairs = [line.split() for line in open(mapping) if line.strip()]
    if not pairs:
        sys.exit("rename_registers: FAIL, the map is empty")
    for instance, register in pairs:
        pattern = re.compile(r"(?<=\s)" + re.escape(instance) + r"(?=\s+\()")
        found = len(pattern.findall(text))
        if found != 1:
            sys.exit(f"rename_registers: FAIL, {instance} occurs {found} times as an instance")
        text = pattern.sub(lambda match: "\\" + register + "$_DFF_P_ ", text)
    open(out, "w").write(text)
    print(f"rename_registers: {len(pairs)} registers renamed")


if __name__ == "__main__":
    main()

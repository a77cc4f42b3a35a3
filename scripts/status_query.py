#!/usr/bin/env python3
"""Nets of the register block found by their function, for the STATUS flag ECO.

usage: scripts/status_query.py --netlist final.v --liberty DIR --out nets.tcl

Every net in the fan-in of a bfw_regs register is evaluated from the cells'
Liberty functions, with the registers' outputs as inputs. The address
registers take values near the register map and the beam window, the others
random values. Each wanted function must match exactly one net of the
fan-in, or the query fails; where several nets of the fan-in share it (two
buffered copies, say), the one with the most loads is taken.
"""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

SAMPLES = 4096
MASK = (1 << SAMPLES) - 1
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "L", "H"}
# The register map, the beam window, and every address one bit away from
# 0x0000 and 0x0004, so that a decode that ignores a bit cannot match
ADDRESSES = tuple(sorted({0x0, 0x1, 0x2, 0x3, 0x4, 0x5, 0x8, 0x9, 0xA, 0xB, 0x1000, 0x17FF, 0x1234, 0x6, 0xC}
                         | {base ^ (1 << bit) for base in (0x0, 0x4) for bit in range(16)}))


def read_netlist(path):
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def read_functions(directory):
    functions = {}
    for path in sorted(Path(directory).glob("*_TT_*.lib")):
        text = path.read_text()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            start = cell_match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            for pin_match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
                expression = pin_match.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Z]\w*)\b", r'p["\1"]', expression)
                functions.setdefault(cell_match.group(1), {})[pin_match.group(1)] = compile(
                    expression.strip(), cell_match.group(1), "eval")
    return functions


def is_register(master):
    return master.startswith(("SDF", "DFF", "ICG", "fakeram"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    if not cells or not functions:
        sys.exit("status_query: FAIL, no cells or no Liberty functions read")
    generator = random.Random(2024)
    values = {}

    def register_output(register):
        for name, (master, pins) in cells.items():
            if name.startswith(register + "$") and "QN" in pins:
                return pins["QN"]
        sys.exit(f"status_query: FAIL, no register {register}")

    # Inputs: register outputs; the address takes values near the register map
    addresses = [generator.choice(ADDRESSES) if generator.random() < 0.9 else generator.getrandbits(16)
                 for _ in range(SAMPLES)]
    for bit in range(16):
        vector = sum(1 << k for k, address in enumerate(addresses) if address >> bit & 1)
        values[register_output(f"u_regs.access_address[{bit}]")] = ~vector & MASK

    def evaluate(net, busy=set()):
        if net in values:
            return values[net]
        driver = drivers.get(net)
        if driver is None or is_register(cells[driver[0]][0]) or cells[driver[0]][0] not in functions:
            values[net] = generator.getrandbits(SAMPLES)
            return values[net]
        name, pin = driver
        master, pins = cells[name]
        if net in busy:
            sys.exit(f"status_query: FAIL, combinational loop at {net}")
        busy.add(net)
        inputs = {key: evaluate(other) for key, other in pins.items() if key not in OUTPUT_PINS and other}
        busy.discard(net)
        values[net] = eval(functions[master][pin], {}, {"p": inputs}) & MASK
        return values[net]

    def true_value(register):
        return ~evaluate(register_output(register)) & MASK

    address = [true_value(f"u_regs.access_address[{bit}]") for bit in range(16)]

    def address_is(value):
        result = MASK
        for bit in range(16):
            result &= address[bit] if value >> bit & 1 else ~address[bit] & MASK
        return result

    write = true_value("u_regs.access_write")
    state = [true_value(f"u_regs.bridge_state[{bit}]") for bit in range(2)]
    beam_window = address[12] & ~(address[15] | address[14] | address[13] | address[11]) & MASK
    access = state[0] & ~state[1] & MASK

    wanted = {
        "address_status": address_is(0x4),
        "address_id": address_is(0x0),
        "register_write": access & write & ~beam_window & MASK,
        "bridge_beam": state[1],
        "access_write": write,
        "access_data_1": true_value("u_regs.access_data[1]"),
        "late_increment_0": true_value("u_expander.late_increment[0]"),
        "core_reset_n": ~true_value("core_reset") & MASK,
    }

    # Fan-in of every register block register
    cone = set()
    stack = [pins["D"] for name, (master, pins) in cells.items() if name.startswith("u_regs.") and "D" in pins]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = drivers.get(net)
        if driver and not is_register(cells[driver[0]][0]):
            stack += [other for key, other in cells[driver[0]][1].items() if key not in OUTPUT_PINS and other]
    by_value = defaultdict(list)
    for net in cone:
        by_value[evaluate(net)].append(net)

    lines = ["# Generated by scripts/status_query.py from " + str(args.netlist) + "; do not edit"]
    failed = False
    for function, value in wanted.items():
        found = [net for net in by_value.get(value, []) if drivers.get(net)]
        found = sorted(found, key=lambda net: (-len(loads[net]), net))[:1]
        if not found:
            print(f"status_query: {function} matches {len(found)} nets: {found[:5]}")
            failed = True
            continue
        net = found[0]
        driver, pin = drivers[net]
        print(f"status_query: {function:18s} {net:12s} driven by {driver}/{pin} ({cells[driver][0]}), "
              f"{len(loads[net])} loads")
        lines.append(f"set status_net({function}) {{{net}}}")
    if failed:
        sys.exit("status_query: FAIL")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"status_query: PASS, {len(wanted)} nets written to {args.out}")


if __name__ == "__main__":
    main()

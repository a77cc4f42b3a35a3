#!/usr/bin/env python3
"""Stand-alone copy of a project SDC, with port delays counted from the clock ports."""

import argparse
import re
import sys
from pathlib import Path

HELPER = re.compile(r"^source\s+\S*/sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:(-min|-max)\s+)?(-?[\d.]+)\s+(.*)$")
BUDGET_COMMENT = "# Port budgets count from the mean clock arrival at the registers."


def read_arrivals(specs):
    """{corner: {clock: (mean, early, late, register pin)}} from the arrivals step's files."""
    arrivals = {}
    for spec in specs:
        corner, path = spec.split("=", 1)
        arrivals[corner] = {}
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}: not clock, mean, early, late and pin: {line}")
            clock, mean, early, late, pin = fields
            arrivals[corner][clock] = (float(mean), float(early), float(late), pin)
        if not arrivals[corner]:
            raise ValueError(f"{path}: no clock")
    return arrivals


def arrival_table(name, arrivals):
    corners = " ".join(arrivals)
    lines = [
        "# The project's budgets count from the clock at one register near the mean arrival, from its early",
        "# arrival for -min and its late one for -max, as sign-off times them. Those arrivals are below, in ps,",
        "# measured on the routed layout with extracted wires. Each port delay adds them to its budget, so the",
        "# delays count from the clock ports. Set bfw_corner before reading this file.",
        "#",
        "#   corner  clock      mean    early   late    register",
    ]
    for corner, clocks in arrivals.items():
        for clock, (mean, early, late, pin) in clocks.items():
            lines.append(f"#   {corner:6s}  {clock:9s}  {mean:6.1f}  {early:6.1f}  {late:6.1f}  {pin}")
    lines += [
        "if {![info exists ::bfw_corner] || $::bfw_corner ni {%s}} {" % corners,
        '    error "%s: set bfw_corner to one of %s"' % (name, corners),
        "}",
        "set clock_arrival [dict get {",
    ]
    for corner, clocks in arrivals.items():
        pairs = " ".join(f"{clock} {{{early:.2f} {late:.2f}}}" for clock, (_, early, late, _) in clocks.items())
        lines.append(f"    {corner} {{{pairs}}}")
    lines.append("} $::bfw_corner]")
    return lines


def convert(source, name, arrivals, keep_drivers):
    clocks = {}
    out = []
    last_clock = None
    for line in source.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("set_driving_cell") and not keep_drivers:
            continue
        if stripped == BUDGET_COMMENT:
            continue
        if HELPER.match(stripped):
            out.extend(arrival_table(name, arrivals))
            continue
        match = ARRIVAL.match(stripped)
        if match:
            variable, clock = match.groups()
            clocks[variable] = clock
            out.append(f"lassign [dict get $clock_arrival {clock}] {variable}_early {variable}_late")
            continue
        match = PORT_DELAY.match(stripped)
        if match:
            command, variable, side, budget, ports = match.groups()
            if variable not in clocks:
                raise ValueError(f"{source}: ${variable} is no clock arrival: {line}")
            for side in [side] if side else ["-min", "-max"]:
                arrival = f"${variable}_{'early' if side == '-min' else 'late'}"
                if command == "set_input_delay":
                    delay = f"[expr {{{arrival} + {budget}}}]"
                else:
                    delay = f"[expr {{{budget} - {arrival}}}]"
                out.append(f"{command} -clock {clocks[variable]} {side} {delay} {ports}")
            continue
        if "at_mean_arrival" in line or "{*}$" in line or stripped.startswith("source"):
            raise ValueError(f"{source}: no stand-alone form for: {line}")
        out.append(line)
        if stripped.startswith("create_clock"):
            last_clock = len(out)
    if last_clock is None:
        raise ValueError(f"{source}: no create_clock")
    out.insert(last_clock, "set_propagated_clock [all_clocks]")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--no-driving-cell", action="store_true")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        arrivals = read_arrivals(args.arrivals)
        body = convert(args.sdc, args.out.name, arrivals, not args.no_driving_cell)
    except ValueError as error:
        sys.exit(f"standalone_sdc: {error}")
    head = [
        f"# Generated by scripts/handoff/standalone_sdc.py from {args.sdc} and the clock arrivals",
        f"# of {args.layout}. It sources no other file.",
    ]
    if args.no_driving_cell:
        head.append("# Timing-model copy without set_driving_cell, so the model's arcs hold no driver delay.")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(head + body) + "\n")


if __name__ == "__main__":
    main()

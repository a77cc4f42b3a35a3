#!/usr/bin/env python3
"""Clock-gating coverage of the routed block and the gates' on-share under the sign-off workload."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from power_table import InputError, clock_pins, grid_table, kind_of, load

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggle rate (per second) and duty of every pin and port the workload saw."""
    activity = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{number}: cannot read the activity line")
            try:
                activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
            except ValueError:
                raise InputError(f"{path}:{number}: rate or duty is not a number") from None
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def clock_source(net, instances, drivers, masters, path=None):
    """Gate or port at the head of a clock net, through buffers and inverters."""
    seen = set()
    while True:
        if net in seen:
            raise InputError(f"clock loop through {net}")
        seen.add(net)
        if net not in drivers:
            raise InputError(f"clock net {net} has no driver")
        name, pin = drivers[net]
        if name is None:
            return "port", pin
        cell, pins = instances[name]
        kind = kind_of(cell, masters)
        if kind == "gate":
            return "gate", name
        if kind not in ("buffer", "inverter"):
            raise InputError(f"clock net {net} is driven by {name} ({cell}), neither a buffer nor a gate")
        if path is not None:
            path.append(name)
        inputs = [net for pin, net in pins.items() if net is not None
                  and masters[cell]["pins"][pin]["direction"] == "INPUT"]
        if len(inputs) != 1:
            raise InputError(f"{name} ({cell}) on a clock net has {len(inputs)} inputs")
        net = inputs[0]


def pin_activity(activity, name, pin):
    key = f"{name.replace('/', '.')}.{pin}"
    if key not in activity:
        raise InputError(f"no activity for {name}/{pin}")
    return activity[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder (power/instances.tsv, activity/activity.tcl)")
    parser.add_argument("--netlist", type=Path, help="routed netlist; default: the run's layout/final.v")
    parser.add_argument("--lef", nargs="+", default=["build/platform/lef"], help="LEF files or folders")
    parser.add_argument("--rows", type=int, default=20, help="gates listed, largest first")
    parser.add_argument("--out", type=Path, help="rst file; default: standard output")
    args = parser.parse_args()
    netlist = args.netlist or args.run / "layout" / "final.v"

    try:
        activity_path = args.run / "activity" / "activity.tcl"
        if not activity_path.is_file():
            raise InputError(f"missing {activity_path}")
        masters, power, instances, ports, drivers = load(args.run, netlist, args.lef)
        activity = read_activity(activity_path)

        # trace every flop and gate clock pin
        flops = {}
        gates = {}
        macros = {}
        behind = {}
        for name, (cell, pins) in instances.items():
            kind = kind_of(cell, masters)
            if kind not in ("flop", "gate", "macro"):
                continue
            clock = [pins.get(pin) for pin in clock_pins(cell, masters)]
            if len(clock) != 1 or clock[0] is None:
                raise InputError(f"{name} ({cell}) has no connected clock pin")
            buffers = []
            source = clock_source(clock[0], instances, drivers, masters, buffers)
            {"flop": flops, "gate": gates, "macro": macros}[kind][name] = source
            for buffer in buffers:
                behind[buffer] = source
        if not flops:
            raise InputError("no flops in the netlist")

        # root port of each gate, through any gate above it
        def root(source):
            while source[0] == "gate":
                source = gates[source[1]]
            return source[1]

        nested = sorted(name for name, source in gates.items() if source[0] == "gate")

        # on-share of each gate
        driven = Counter(source[1] for source in flops.values() if source[0] == "gate")
        share = {}
        duty = {}
        for gate in gates:
            clock_rate = pin_activity(activity, gate, "CLK")[0]
            gated_rate = pin_activity(activity, gate, "GCLK")[0]
            duty[gate] = pin_activity(activity, gate, "ENA")[1]
            if clock_rate <= 0.0:
                raise InputError(f"clock of {gate} never toggles")
            share[gate] = gated_rate / clock_rate

        # flops' own share, through nested gates
        def flop_share(source):
            result = 1.0
            while source[0] == "gate":
                result *= share[source[1]]
                source = gates[source[1]]
            return result

        gated = [name for name, source in flops.items() if source[0] == "gate"]
        free = [name for name, source in flops.items() if source[0] == "port"]
        weighted = sum(flop_share(flops[name]) for name in gated) / len(gated) if gated else 0.0
        overall = (sum(flop_share(flops[name]) for name in gated) + len(free)) / len(flops)

        # power that instances.tsv can attribute
        def milliwatts(names):
            return 1000.0 * sum(power[name][1] for name in names)

        tree_gated = [name for name, source in behind.items() if source[0] == "gate"]
        tree_free = [name for name, source in behind.items() if source[0] == "port"]
    except (InputError, OSError) as error:
        print(f"clock_gating: FAIL, {error}", file=sys.stderr)
        return 1

    # per clock domain
    domains = defaultdict(lambda: [0, 0])
    for name, source in flops.items():
        domains[root(source)][0] += 1
        domains[root(source)][1] += source[0] == "gate"
    domain_rows = [[port, f"{total:,}", f"{count:,}", f"{100.0 * count / total:.1f}%"]
                   for port, (total, count) in sorted(domains.items())]
    domain_total = [["all", f"{len(flops):,}", f"{len(gated):,}", f"{100.0 * len(gated) / len(flops):.1f}%"]]

    # largest gates first
    order = sorted(gates, key=lambda gate: (-driven[gate], gate))
    gate_rows = [[gate, root(gates[gate]), f"{driven[gate]:,}", f"{100.0 * share[gate]:.1f}%",
                  f"{100.0 * duty[gate]:.1f}%"] for gate in order[:args.rows]]
    rest = order[args.rows:]
    if rest:
        flops_rest = sum(driven[gate] for gate in rest)
        mean_rest = sum(driven[gate] * share[gate] for gate in rest) / flops_rest if flops_rest else 0.0
        gate_rows.append([f"other {len(rest)} gates", "", f"{flops_rest:,}", f"{100.0 * mean_rest:.1f}%", ""])
    gate_total = [[f"all {len(gates)} gates", "", f"{len(gated):,}", f"{100.0 * weighted:.1f}%", ""]]

    power_rows = [
        ["flops behind a gate", f"{len(gated):,}", f"{milliwatts(gated):.2f}",
         f"{1000.0 * milliwatts(gated) / max(len(gated), 1):.2f}"],
        ["free-running flops", f"{len(free):,}", f"{milliwatts(free):.2f}",
         f"{1000.0 * milliwatts(free) / max(len(free), 1):.2f}"],
        ["clock gates", f"{len(gates):,}", f"{milliwatts(gates):.2f}", f"{1000.0 * milliwatts(gates) / max(len(gates), 1):.2f}"],
        ["clock buffers after a gate", f"{len(tree_gated):,}", f"{milliwatts(tree_gated):.2f}",
         f"{1000.0 * milliwatts(tree_gated) / max(len(tree_gated), 1):.2f}"],
        ["clock buffers from a port", f"{len(tree_free):,}", f"{milliwatts(tree_free):.2f}",
         f"{1000.0 * milliwatts(tree_free) / max(len(tree_free), 1):.2f}"],
    ]

    title = "Clock gating"
    gated_macros = sum(source[0] == "gate" for source in macros.values())
    lines = [
        title, "=" * len(title), "",
        f"Sign-off run ``{args.run}``, netlist ``{netlist}``. Every flop's clock pin is traced back through "
        f"buffers and inverters to a clock gate or a clock port.",
        f"{len(gated):,} of {len(flops):,} flops ({100.0 * len(gated) / len(flops):.1f}%) are behind a gate, "
        f"and {gated_macros} of the {len(macros)} SRAM macros." +
        (f" Gates behind another gate: {', '.join(nested)}." if nested else " No gate is behind another gate."), "",
        grid_table(["clock", "flops", "behind a gate", "share"], domain_rows, domain_total), "",
        "Gates", "-----", "",
        "The on-share is the gated clock's toggle rate over the gate's input clock rate in the workload. "
        "The enable duty is given for comparison. "
        f"Weighted by flops, the gated flops see {100.0 * weighted:.1f}% of the clock edges, "
        f"and all flops together {100.0 * overall:.1f}%.", "",
        grid_table(["gate", "clock", "flops", "on-share", "enable duty"], gate_rows, gate_total), "",
        "Power", "-----", "",
        "A flop's power in instances.tsv is one figure for clock and data together, so the clock pin's "
        "own share cannot be split out. The flops' whole power and the clock cells on each side of the gates "
        "are given instead.", "",
        grid_table(["cells", "count", "power mW", "per cell uW"], power_rows), "",
    ]
    text = "\n".join(lines)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    else:
        sys.stdout.write(text)
    print(f"clock_gating: {len(gated):,} of {len(flops):,} flops behind {len(gates)} gates, "
          f"flop-weighted on-share {100.0 * weighted:.1f}%", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

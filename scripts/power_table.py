#!/usr/bin/env python3
"""Power and area of the routed block by cell group, from a sign-off run."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# The specification's allowance for each SRAM macro, which sign-off adds to the Liberty figure
MACRO_MW = 2.5
TOLERANCE = 0.001
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

GROUPS = [
    "SRAM macros",
    "flip-flops",
    "clock tree buffers",
    "adders, XOR and XNOR",
    "inverters",
    "rebuffer cells",
    "hold cells",
    "fanout, port and other buffers",
    "clock gates",
    "other logic",
]
BUFFER_GROUPS = ["inverters", "clock tree buffers", "rebuffer cells", "hold cells", "fanout, port and other buffers"]

BASE = re.compile(r"^(\w+?)_ASAP7_75t_(?:SL|L|R)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
ADDER = re.compile(r"^(FA|HA|XOR|XNOR)")
GATE = re.compile(r"^ICG")
PORT_BUFFER = re.compile(r"^(fanout|input|output|load_slew)")


class InputError(Exception):
    pass


def read_lefs(paths):
    """Class, area and pins of every master."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name, pin = words[1], None
                    masters[name] = {"class": None, "area": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
    for name, master in masters.items():
        if master["class"] is None or master["area"] is None:
            raise InputError(f"LEF master {name} has no CLASS or SIZE")
    return masters


def kind_of(cell, masters):
    master = masters.get(cell)
    if master is None:
        raise InputError(f"no LEF master {cell}")
    if master["class"].startswith("BLOCK"):
        return "macro"
    if master["class"] in ("CORE WELLTAP", "CORE SPACER"):
        return "physical"
    match = BASE.match(cell)
    if not match:
        raise InputError(f"cell {cell} is neither a macro nor an ASAP7 standard cell")
    base = match[1]
    if GATE.match(base):
        return "gate"
    if any(pin["use"] == "CLOCK" for pin in master["pins"].values()):
        return "flop"
    if BUFFER.match(base):
        return "buffer"
    if INVERTER.match(base):
        return "inverter"
    if ADDER.match(base):
        return "adder"
    return "logic"


def clock_pins(cell, masters):
    master = masters[cell]
    if master["class"].startswith("BLOCK"):
        # The macro's LEF gives its clock pin USE SIGNAL
        return [pin for pin in master["pins"] if pin.lower() == "clk"]
    return [name for name, pin in master["pins"].items() if pin["use"] == "CLOCK"]


# flat netlist from write_verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    statement = []
    for match in TOKEN.finditer(text):
        if match[1] is not None:
            statement.append(("name", match[1]))
        elif match[2] is not None:
            statement.append(("name", match[2]))
        elif match[3] is not None:
            statement.append(("number", match[3]))
        elif match[4] == ";":
            yield statement
            statement = []
        else:
            statement.append(("mark", match[4]))
    if statement and statement != [("name", "endmodule")]:
        raise InputError(f"{path}: netlist ends inside a statement")


def net_name(words, position):
    """Net at words[position]; returns the name and the next position."""
    kind, text = words[position]
    if kind == "number":
        return None, position + 1
    if kind != "name":
        raise InputError(f"unexpected {text!r} in a connection")
    if position + 3 < len(words) and words[position + 1] == ("mark", "["):
        if words[position + 2][0] != "number" or words[position + 3] != ("mark", "]"):
            raise InputError(f"part select of {text} in a connection")
        return f"{text}[{words[position + 2][1]}]", position + 4
    return text, position + 1


def read_netlist(path):
    """Instances (cell and pin to net) and ports (direction) of a flat netlist."""
    instances = {}
    ports = {}
    modules = 0
    for words in tokens(path):
        if not words:
            continue
        if words[0] == ("name", "endmodule"):
            words = words[1:]
            if not words:
                continue
        head = words[0][1]
        if head == "module":
            modules += 1
            if modules > 1:
                raise InputError(f"{path}: more than one module, the netlist must be flat")
        elif head in ("input", "output", "inout"):
            low = high = None
            rest = words[1:]
            if rest[:1] == [("mark", "[")]:
                high, low = int(rest[1][1]), int(rest[3][1])
                rest = rest[5:]
            for kind, name in rest:
                if kind != "name":
                    continue
                if low is None:
                    ports[name] = head
                else:
                    for bit in range(min(low, high), max(low, high) + 1):
                        ports[f"{name}[{bit}]"] = head
        elif head in ("wire", "supply0", "supply1"):
            continue
        elif head == "assign":
            raise InputError(f"{path}: assign statements are not read")
        else:
            if len(words) < 4 or words[1][0] != "name" or words[2] != ("mark", "("):
                raise InputError(f"{path}: cannot read statement starting {' '.join(w[1] for w in words[:6])}")
            cell, name = head, words[1][1]
            pins = {}
            position = 3
            while words[position] != ("mark", ")"):
                if words[position] == ("mark", ","):
                    position += 1
                    continue
                if words[position] != ("mark", ".") or words[position + 2] != ("mark", "("):
                    raise InputError(f"{path}: {name} has a connection by position")
                pin = words[position + 1][1]
                position += 3
                net = None
                if words[position] == ("mark", "{"):
                    # a bus pin by concatenation, most significant bit first
                    bits = []
                    position += 1
                    while words[position] != ("mark", "}"):
                        if words[position] == ("mark", ","):
                            position += 1
                            continue
                        bit, position = net_name(words, position)
                        bits.append(bit)
                    position += 1
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif words[position] != ("mark", ")"):
                    net, position = net_name(words, position)
                    pins[pin] = net
                else:
                    pins[pin] = None
                if words[position] != ("mark", ")"):
                    raise InputError(f"{path}: {name}.{pin} has more than one net")
                position += 1
            if position != len(words) - 1:
                raise InputError(f"{path}: text after the connections of {name}")
            if name in instances:
                raise InputError(f"{path}: instance {name} appears twice")
            instances[name] = (cell, pins)
    if modules != 1 or not instances:
        raise InputError(f"{path}: no module with instances")
    return instances, ports


def connectivity(instances, ports, masters):
    """Driver of every net, as (instance, pin), or (None, port) for an input port."""
    drivers = {}
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)
    for name, (cell, pins) in instances.items():
        if cell not in masters:
            raise InputError(f"no LEF master {cell} for {name}")
        for pin, net in pins.items():
            if net is None:
                continue
            lef_pin = masters[cell]["pins"].get(pin)
            if lef_pin is None:
                raise InputError(f"{name}: {cell} has no pin {pin}")
            if lef_pin["direction"] == "OUTPUT":
                if net in drivers:
                    raise InputError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    return drivers


def input_nets(cell, pins, masters):
    return [net for pin, net in pins.items()
            if net is not None and masters[cell]["pins"][pin]["direction"] == "INPUT"]


def read_power(path):
    """Per-instance power in watts, and the cell sign-off saw."""
    rows = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise InputError(f"{path}: header is not {' '.join(POWER_HEADER)}")
        for number, line in enumerate(text, 2):
            if not line.endswith("\n"):
                raise InputError(f"{path}:{number}: last line is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: a power field is not a number") from None
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
                raise InputError(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], total)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def clock_tree(instances, drivers, masters):
    """Cells that carry a clock to a clock pin, traced back from the pins."""
    found = set()
    pending = [pins[pin] for cell, pins in instances.values() for pin in clock_pins(cell, masters)
               if pins.get(pin) is not None]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            raise InputError(f"clock net {net} has no driver")
        name, pin = drivers[net]
        if name is None:
            continue
        cell, pins = instances[name]
        kind = kind_of(cell, masters)
        if kind in ("gate", "flop", "macro"):
            continue
        found.add(name)
        if kind in ("buffer", "inverter"):
            pending.extend(input_nets(cell, pins, masters))
    return found


def classify(name, cell, kind, tree):
    if kind == "macro":
        return "SRAM macros"
    if kind == "gate":
        return "clock gates"
    if kind == "flop":
        return "flip-flops"
    if name in tree or name.startswith(("clkbuf", "clk_")):
        return "clock tree buffers"
    if name.startswith("rebuffer"):
        return "rebuffer cells"
    if name.startswith("hold"):
        return "hold cells"
    if kind == "buffer" or PORT_BUFFER.match(name):
        return "fanout, port and other buffers"
    if kind == "adder":
        return "adders, XOR and XNOR"
    if kind == "inverter":
        return "inverters"
    if kind == "logic":
        return "other logic"
    raise InputError(f"{name} ({cell}) fits no group")


def grid_table(header, rows, totals=()):
    """reStructuredText grid table, numbers right-aligned."""
    table = [header] + rows + list(totals)
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]

    def line(mark):
        return "+" + "+".join(mark * (width + 2) for width in widths) + "+"

    def cells(row):
        parts = []
        for column, value in enumerate(row):
            text = str(value)
            number = re.fullmatch(r"[-+]?[\d,.]+%?", text)
            parts.append(f" {text.rjust(widths[column]) if number else text.ljust(widths[column])} ")
        return "|" + "|".join(parts) + "|"

    out = [line("-"), cells(header), line("=")]
    for row in rows:
        out += [cells(row), line("-")]
    if totals:
        for row in totals:
            out += [cells(row), line("-")]
    return "\n".join(out)


def lef_paths(values):
    paths = []
    for value in values:
        path = Path(value)
        paths += sorted(path.glob("*.lef")) if path.is_dir() else [path]
    if not paths:
        raise InputError("no LEF files")
    return paths


def load(run, netlist, lefs):
    """Everything both reports need from a sign-off run."""
    for path in (run / "report.json", run / "power" / "instances.tsv", netlist):
        if not path.is_file():
            raise InputError(f"missing {path}")
    masters = read_lefs(lef_paths(lefs))
    power = read_power(run / "power" / "instances.tsv")
    instances, ports = read_netlist(netlist)
    drivers = connectivity(instances, ports, masters)
    for name, (cell, _) in instances.items():
        if name not in power:
            raise InputError(f"{name} of the netlist has no row in instances.tsv")
        if power[name][0] != cell:
            raise InputError(f"{name} is {cell} in the netlist and {power[name][0]} in instances.tsv")
    return masters, power, instances, ports, drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder (report.json, power/instances.tsv)")
    parser.add_argument("--netlist", type=Path, help="routed netlist; default: the run's layout/final.v")
    parser.add_argument("--lef", nargs="+", default=["build/platform/lef"], help="LEF files or folders")
    parser.add_argument("--out", type=Path, help="rst file; default: standard output")
    args = parser.parse_args()
    netlist = args.netlist or args.run / "layout" / "final.v"

    try:
        masters, power, instances, ports, drivers = load(args.run, netlist, args.lef)
        figures = json.loads((args.run / "report.json").read_text()).get("figures", {})
        for key in ("power_mw", "cell_area_um2", "placed_cells"):
            if not isinstance(figures.get(key), (int, float)):
                raise InputError(f"report.json has no figure {key}")
        tree = clock_tree(instances, drivers, masters)

        # every row of instances.tsv into a group
        count = Counter()
        area = defaultdict(float)
        watts = defaultdict(float)
        masters_used = defaultdict(Counter)
        master_watts = defaultdict(float)
        physical = Counter()
        for name, (cell, total) in power.items():
            kind = kind_of(cell, masters)
            if kind == "physical":
                if total != 0.0:
                    raise InputError(f"physical cell {name} ({cell}) draws power")
                physical[masters[cell]["class"].split()[-1].lower()] += 1
                continue
            if name not in instances:
                raise InputError(f"{name} of instances.tsv is not in the netlist")
            group = classify(name, cell, kind, tree)
            count[group] += 1
            area[group] += masters[cell]["area"]
            watts[group] += total
            masters_used[group][cell] += 1
            master_watts[group, cell] += total
        macros = count["SRAM macros"]
        watts["SRAM macros"] += macros * MACRO_MW / 1000.0

        # flop outputs feeding inverters
        flop_outputs = {net for cell, pins in instances.values() if kind_of(cell, masters) == "flop"
                        for pin, net in pins.items() if pin == "QN" and net is not None}
        inverters_on_qn = Counter()
        for name, (cell, pins) in instances.items():
            if kind_of(cell, masters) == "inverter" and pins.get("A") in flop_outputs:
                inverters_on_qn[classify(name, cell, "inverter", tree)] += 1

        # totals against sign-off's figures
        total_mw = 1000.0 * sum(watts.values())
        cell_area = sum(value for group, value in area.items() if group != "SRAM macros")
        cell_count = sum(count.values()) - macros
        cell_mw = 1000.0 * sum(value for group, value in watts.items() if group != "SRAM macros")
        failures = []
        if cell_count != figures["placed_cells"]:
            failures.append(f"{cell_count} standard cells here, {figures['placed_cells']} placed_cells in report.json")
        for label, ours, theirs in (("power_mw", total_mw, figures["power_mw"]),
                                    ("cell_area_um2", cell_area, figures["cell_area_um2"])):
            if abs(ours - theirs) > TOLERANCE * abs(theirs):
                failures.append(f"{label} {ours:.4f} here, {theirs:.4f} in report.json")
    except (InputError, OSError, json.JSONDecodeError) as error:
        print(f"power_table: FAIL, {error}", file=sys.stderr)
        return 1

    rows = [[group, f"{count[group]:,}", f"{area[group]:,.1f}", f"{1000.0 * watts[group]:.1f}"]
            for group in GROUPS]
    totals = [["standard cells", f"{cell_count:,}", f"{cell_area:,.1f}", f"{cell_mw:.1f}"],
              ["total", f"{sum(count.values()):,}", f"{cell_area:,.1f}", f"{total_mw:.1f}"]]
    top = []
    for group in BUFFER_GROUPS:
        for cell, cells in masters_used[group].most_common(4):
            top.append([group, cell, f"{cells:,}", f"{1000.0 * master_watts[group, cell]:.2f}"])

    title = "Power and area by cell group"
    lines = [
        title, "=" * len(title), "",
        f"Sign-off run ``{args.run}``, netlist ``{netlist}``. Power is at TT with the workload's activity.",
        f"The SRAM row holds Liberty power plus {MACRO_MW} mW for each of the {macros} macros.",
        f"The total area is of the standard cells alone, as sign-off counts cell_area_um2 (the macros take "
        f"{area['SRAM macros']:,.1f} um2). Left out are {physical['welltap']:,} tap cells and "
        f"{physical['spacer']:,} fillers, which draw no power.", "",
        grid_table(["group", "cells", "area um2", "power mW"], rows, totals), "",
        f"Sign-off's figures are {figures['power_mw']:.1f} mW and {figures['cell_area_um2']:,.1f} um2.", "",
        "Largest inverter and buffer masters", "-" * 35, "",
        grid_table(["group", "master", "cells", "power mW"], top), "",
        f"Inverters whose input is a flop's QN: {sum(inverters_on_qn.values()):,} "
        f"({', '.join(f'{cells:,} {group}' for group, cells in inverters_on_qn.most_common())}).",
    ]
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    else:
        sys.stdout.write(text)

    if failures:
        for failure in failures:
            print(f"power_table: FAIL, {failure}", file=sys.stderr)
        return 1
    print(f"power_table: PASS, {total_mw:.1f} mW and {cell_area:,.1f} um2 match report.json", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

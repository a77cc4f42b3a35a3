#!/usr/bin/env python3
"""Picture of a placed or routed bfw with the standard cells coloured by unit."""

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# unit, colour, pattern on the flat instance name
UNITS = [
    ("spare cells", 0x000000, r"^spare_"),
    ("section ingress", 0x1f77b4, r"^u_ingress\."),
    ("decompressor", 0x17becf, r"^u_decompress\."),
    ("beam table", 0x9467bd, r"^u_beam_table\."),
    ("expander", 0xe377c2, r"^u_expander\."),
    ("weight banks, row 0", 0x8c564b, r"^u_banks\.g_row\[0\]\."),
    ("weight banks, row 1", 0xc49c94, r"^u_banks\.g_row\[1\]\."),
    ("apply control", 0xff7f0e, r"^u_apply\."),
    ("MAC column 0", 0xe6194b, r"^g_column\[0\]\."),
    ("MAC column 1", 0x3cb44b, r"^g_column\[1\]\."),
    ("MAC column 2", 0xffe119, r"^g_column\[2\]\."),
    ("MAC column 3", 0x000075, r"^g_column\[3\]\."),
    ("MAC column 4", 0xf032e6, r"^g_column\[4\]\."),
    ("MAC column 5", 0x008080, r"^g_column\[5\]\."),
    ("MAC column 6", 0x800000, r"^g_column\[6\]\."),
    ("MAC column 7", 0x7fe0a0, r"^g_column\[7\]\."),
    ("register block", 0xbcbd22, r"^u_regs\."),
    ("clock tree", 0x5a5a5a, r"^(clkbuf_|clk_core_|clk_sram|clknet_)"),
    ("repair buffers", 0x7f7f7f, r"^(rebuffer|hold|fanout|load_slew|input|output|split|wire)\d"),
    ("scan and other", 0xd9d9d9, None),
]
CLOCK, REPAIR, OTHER = "clock tree", "repair buffers", "scan and other"
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# Scan and large nets would pull logic into whatever unit the chain or tree reaches next
SKIPPED_PINS = {"SI", "SE", "CLK", "GCLK"}
FANOUT_LIMIT = 64


def read_lefs(paths):
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return sizes, outputs


def read_def(path):
    components, nets = {}, []
    section, units, die = None, 1000, None
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = [value / units for value in numbers[:4]]
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name, master = words[1].replace("\\", ""), words[2]
                if PHYSICAL.match(master):
                    continue
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[name] = (master, int(match.group(1)) / units, int(match.group(2)) / units, match.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    nets.append(net)
                    words = words[2:]
                if net is None:
                    continue
                head = " ".join(words).split("+", 1)
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head[0]):
                    if instance != "PIN" and not re.match(r"[\d*-]", instance):
                        net.append((instance.replace("\\", ""), pin))
                if len(head) > 1 or words[-1] == ";":
                    net = None
    return components, nets, die


def assign(components, nets, outputs):
    patterns = [(unit, re.compile(pattern)) for unit, _, pattern in UNITS if pattern]
    unit_of = {}
    for name in components:
        for unit, pattern in patterns:
            if pattern.search(name):
                unit_of[name] = unit
                break

    # Logic takes the unit of what it drives, and failing that of what drives it
    loads, drivers = collections.defaultdict(list), collections.defaultdict(list)
    for net in nets:
        pins = [(instance, pin) for instance, pin in net if instance in components and pin not in SKIPPED_PINS]
        if len(pins) > FANOUT_LIMIT:
            continue
        sources = [instance for instance, pin in pins if pin in outputs[components[instance][0]]]
        sinks = [instance for instance, pin in pins if pin not in outputs[components[instance][0]]]
        for source in sources:
            loads[source] += sinks
            for sink in sinks:
                drivers[sink].append(source)
    logic = {name: unit for name, unit in unit_of.items() if unit not in (CLOCK, REPAIR)}
    for neighbours in (loads, drivers):
        changed = True
        while changed:
            changed = False
            for name in components:
                if name in logic or name in unit_of and unit_of[name] == CLOCK:
                    continue
                votes = collections.Counter(logic[other] for other in neighbours[name] if other in logic)
                if votes:
                    logic[name] = votes.most_common(1)[0][0]
                    changed = True
    for name in components:
        if name not in unit_of:
            unit_of[name] = logic.get(name, OTHER)
    return unit_of


def draw(components, unit_of, sizes, die, title, out, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _, _) in enumerate(UNITS)}
    macro_layer, text_layer, frame_layer = layout.layer(100, 0), layout.layer(101, 0), layout.layer(102, 0)
    x0, y0, x1, y1 = die
    top.shapes(frame_layer).insert(db.DBox(x0, y0, x1, y1))

    counts = collections.Counter()
    for name, (master, x, y, orient) in components.items():
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.DBox(x, y, x + w, y + h)
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
            label = _macro_label(name)
            text = db.DText(label, db.DTrans(x + w / 2, y + h / 2))
            text.halign, text.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text)
            continue
        top.shapes(layers[unit_of[name]]).insert(box)
        counts[unit_of[name]] += 1

    # legend beside the die
    left, step = x1 + 8, (y1 - y0) / (len(UNITS) + 2)
    for index, (unit, _, _) in enumerate(UNITS):
        y = y1 - (index + 2) * step
        top.shapes(layers[unit]).insert(db.DBox(left, y, left + 6, y + step * 0.7))
        text = db.DText(f"{unit} ({counts[unit]:,})", db.DTrans(left + 9, y + step * 0.1))
        text.size = step * 0.55
        top.shapes(text_layer).insert(text)
    for line, text in enumerate(("macro gN tM: bank group N,", "slot M, row 0 to the north")):
        top.shapes(text_layer).insert(db.DText(text, db.DTrans(left, y0 + step * (0.6 - 0.6 * line))))
    heading = db.DText(title, db.DTrans(left, y1 - step * 0.8))
    heading.size = step * 0.6
    top.shapes(text_layer).insert(heading)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "2")
    index = view.load_layout(_write(layout, out), True)
    view.clear_layers()
    for (unit, colour, _), number in zip(UNITS, range(1, len(UNITS) + 1)):
        _layer(view, index, number, colour, 0)
    _layer(view, index, 100, 0x000000, 1, width=2)
    _layer(view, index, 101, 0x000000, 1)
    _layer(view, index, 102, 0x000000, 1)
    view.max_hier()
    view.zoom_box(db.DBox(x0 - 4, y0 - 4, left + 125, y1 + 4))
    height = round(width * (y1 - y0 + 8) / (left + 129 - x0))
    view.save_image(str(out), width, height)
    out.with_suffix(".gds").unlink()
    return counts


def _macro_label(name):
    """BT0 and BT1, and group and slot of a bank macro; the half is the row."""
    bank = re.search(r"g_row\[(\d)\].*g_pair\[(\d)\].*g_slot\[(\d)\]", name)
    if bank:
        return "g{1} t{2}".format(*bank.groups())
    table = re.search(r"beam_table.*\[(\d)\]", name)
    return f"BT{table.group(1)}" if table else name


def _write(layout, out):
    path = out.with_suffix(".gds")
    layout.write(str(path))
    return str(path)


def _layer(view, index, number, colour, hollow, width=1):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = hollow
    props.width = width
    view.insert_layer(view.end_layers(), props)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout_def", type=Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef)
    components, nets, die = read_def(args.layout_def)
    if not components or die is None:
        sys.exit(f"unit_picture: no placed cells or no die area in {args.layout_def}")
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        sys.exit(f"unit_picture: no LEF size for {', '.join(missing[:5])}")
    unit_of = assign(components, nets, outputs)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    counts = draw(components, unit_of, sizes, die, f"bfw units, {args.layout_def.name}", args.out, args.width)
    for unit, _, _ in UNITS:
        print(f"{unit:22s} {counts[unit]:7d}")
    placed = sum(counts.values())
    if counts[OTHER] > placed / 4:
        sys.exit(f"unit_picture: {counts[OTHER]} of {placed} cells have no unit; the instance names may have changed")


if __name__ == "__main__":
    main()

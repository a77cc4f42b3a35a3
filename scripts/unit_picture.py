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
SPARE, CLOCK, REPAIR, OTHER = "spare cells", "clock tree", "repair buffers", "scan and other"
MARK = 0xff0000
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


def read_def(path, prefix=""):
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
                name = name[len(prefix):] if prefix and name.startswith(prefix) else name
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
                        instance = instance.replace("\\", "")
                        instance = instance[len(prefix):] if prefix and instance.startswith(prefix) else instance
                        net.append((instance, pin))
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
    # Spare cells give no vote, so that an ECO's logic around the spares it used keeps its own unit
    logic = {name: unit for name, unit in unit_of.items() if unit not in (SPARE, CLOCK, REPAIR)}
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


def draw(components, unit_of, sizes, die, title, out, width, marked=(), mark_label=None, window=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _, _) in enumerate(UNITS)}
    macro_layer, text_layer, frame_layer = layout.layer(100, 0), layout.layer(101, 0), layout.layer(102, 0)
    mark_layer, ring_layer = layout.layer(110, 0), layout.layer(111, 0)
    x0, y0, x1, y1 = window or die
    shown = db.DBox(x0, y0, x1, y1)
    top.shapes(frame_layer).insert(shown)

    counts, inside, banks = collections.Counter(), 0, False
    margin = (x1 - x0) / 100
    for name, (master, x, y, orient) in components.items():
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.DBox(x, y, x + w, y + h)
        if window:
            if not box.overlaps(shown):
                continue
            box = box & shown
        if name in marked:
            top.shapes(mark_layer).insert(box)
            top.shapes(ring_layer).insert(box.enlarged(margin, margin))
            inside += 1
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
            label = _macro_label(name)
            banks |= label.startswith("g")
            text = db.DText(label, db.DTrans(box.center().x, box.center().y))
            text.halign, text.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text)
            continue
        top.shapes(layers[unit_of[name]]).insert(box)
        counts[unit_of[name]] += 1

    # Legend beside the picture. Its texts keep their size in pixels at any zoom, so a long
    # label widens it, and in a window it is scaled to keep the whole die's pixel sizes.
    entries = [(unit, layers[unit]) for unit, _, _ in UNITS if counts[unit] or not window]
    labels = [f"{unit} ({counts[unit]:,})" for unit, _ in entries]
    if marked:
        entries.insert(0, ("marked", mark_layer))
        labels.insert(0, f"{mark_label} ({inside:,})")
    text_width = 8.2 * max(map(len, labels + [title])) + 10
    die_width = die[2] - die[0] + 16
    legend = max(125, (9 + text_width * die_width / width) / (1 - text_width / width))
    scale = 1.0
    if window:
        pixels = width / (die_width + legend)
        scale = pixels * (x1 - x0) / (width - (16 + legend) * pixels)
    step = min(scale * (die[3] - die[1]), y1 - y0) / (len(entries) + 2)
    left = x1 + 8 * scale
    for index, ((unit, layer), label) in enumerate(zip(entries, labels)):
        y = y1 - (index + 2) * step
        top.shapes(layer).insert(db.DBox(left, y, left + 6 * scale, y + step * 0.7))
        text = db.DText(label, db.DTrans(left + 9 * scale, y + step * 0.1))
        text.size = step * 0.55
        top.shapes(text_layer).insert(text)
    if banks:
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
    _layer(view, index, 110, MARK, 0)
    _layer(view, index, 111, MARK, 1, width=3)
    view.max_hier()
    view.zoom_box(db.DBox(x0 - 4 * scale, y0 - 4 * scale, left + legend * scale, y1 + 4 * scale))
    height = round(width * (y1 - y0 + 8 * scale) / (left + legend * scale + 4 * scale - x0))
    view.save_image(str(out), width, height)
    out.with_suffix(".gds").unlink()
    return counts, inside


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


def read_marks(path, components, layout_def):
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not names:
        sys.exit(f"unit_picture: {path} names no instance")
    missing = [name for name in names if name not in components]
    if missing:
        sys.exit(f"unit_picture: not placed in {layout_def} ({len(missing)} of {len(names)} in {path}): "
                 f"{', '.join(missing[:5])}")
    return set(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout_def", type=Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--title")
    parser.add_argument("--mark", type=Path, help="instances to draw in red on top, one name a line")
    parser.add_argument("--mark-label", help="legend line of the marked instances")
    parser.add_argument("--prefix", default="", help="instance path of the design inside a wrapper, taken off every name")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="zoom window in um")
    args = parser.parse_args()
    if args.window and (args.window[0] >= args.window[2] or args.window[1] >= args.window[3]):
        parser.error("--window needs X0 < X1 and Y0 < Y1")

    sizes, outputs = read_lefs(args.lef)
    components, nets, die = read_def(args.layout_def, args.prefix)
    if not components or die is None:
        sys.exit(f"unit_picture: no placed cells or no die area in {args.layout_def}")
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        sys.exit(f"unit_picture: no LEF size for {', '.join(missing[:5])}")
    marked = read_marks(args.mark, components, args.layout_def) if args.mark else set()
    unit_of = assign(components, nets, outputs)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    title = args.title or f"bfw units, {args.layout_def.name}"
    label = (args.mark_label or f"marked in {args.mark.name}") if args.mark else None
    counts, inside = draw(components, unit_of, sizes, die, title, args.out, args.width, marked, label, args.window)
    for unit, _, _ in UNITS:
        print(f"{unit:22s} {counts[unit]:7d}")
    if marked:
        print(f"{'marked':22s} {inside:7d}")
        if inside < len(marked):
            print(f"unit_picture: {len(marked) - inside} marked instances lie outside the window", file=sys.stderr)
    placed = sum(counts.values())
    if counts[OTHER] > placed / 4:
        sys.exit(f"unit_picture: {counts[OTHER]} of {placed} cells have no unit; the instance names may have changed")


if __name__ == "__main__":
    main()

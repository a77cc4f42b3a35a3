#!/usr/bin/env python3
"""Picture of an ECO's layout: the cells that it added in colour, by group, over the start's cells in grey."""

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from unit_picture import _layer, _macro_label, _write, read_def, read_lefs  # noqa: E402

# group, colour, pattern on the flat instance name of an added cell
GROUPS = [
    ("register block", 0xd62728, r"^u_regs\.|^ant_mute_(decode|tap|read|state|not_beam|gate|core_reset|config|ant_mute)"),
    ("apply control and delay line", 0xff7f0e, r"^u_apply\.|^ant_mute_(apply|line)"),
    ("column pipeline", 0x1f77b4, r"^g_column\[\d\]\.u_column\.\w+_mute|^ant_mute_column\d_\w+_mute"),
    ("output scan inputs and enables", 0x2ca02c, r"^ant_mute_column\d_(output|acc_mute)"),
    ("repair buffers", 0x9467bd, None),
]
MARK = 1.5  # um: added cells are drawn at least this large, so that they show at the die's scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def", type=Path)
    parser.add_argument("eco_def", type=Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--title", default="bfw, antenna mute ECO")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes, _ = read_lefs(args.lef)
    start, _, _ = read_def(args.start_def)
    final, _, die = read_def(args.eco_def)
    if not start or not final or die is None:
        sys.exit("eco_picture: no placed cells or no die area")
    added = sorted(set(final) - set(start))
    if not added:
        sys.exit(f"eco_picture: {args.eco_def} adds no cell to {args.start_def}")
    patterns = [(group, re.compile(pattern)) for group, _, pattern in GROUPS if pattern]

    def group_of(name):
        return next((group for group, pattern in patterns if pattern.search(name)), GROUPS[-1][0])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    grey, macro_layer, text_layer, frame_layer = (layout.layer(number, 0) for number in (50, 100, 101, 102))
    layers = {group: layout.layer(index + 1, 0) for index, (group, _, _) in enumerate(GROUPS)}
    x0, y0, x1, y1 = die
    top.shapes(frame_layer).insert(db.DBox(x0, y0, x1, y1))
    for name, (master, x, y, orient) in final.items():
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(db.DBox(x, y, x + w, y + h))
            text = db.DText(_macro_label(name), db.DTrans(x + w / 2, y + h / 2))
            text.halign, text.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text)
        elif name in start:
            top.shapes(grey).insert(db.DBox(x, y, x + w, y + h))
    counts = collections.Counter()
    for name in added:
        master, x, y, _ = final[name]
        w, h = sizes.get(master, (0.0, 0.0))
        cx, cy = x + w / 2, y + h / 2
        size = max(MARK, w, h)
        group = group_of(name)
        top.shapes(layers[group]).insert(db.DBox(cx - size / 2, cy - size / 2, cx + size / 2, cy + size / 2))
        counts[group] += 1

    left, step = x1 + 8, (y1 - y0) / (len(GROUPS) + 4)
    heading = db.DText(args.title, db.DTrans(left, y1 - step))
    heading.size = step * 0.5
    top.shapes(text_layer).insert(heading)
    for index, (group, _, _) in enumerate(GROUPS):
        y = y1 - (index + 3) * step
        top.shapes(layers[group]).insert(db.DBox(left, y, left + 6, y + step * 0.7))
        text = db.DText(f"{group} ({counts[group]})", db.DTrans(left + 9, y + step * 0.1))
        text.size = step * 0.45
        top.shapes(text_layer).insert(text)
    note = db.DText(f"{len(added)} cells added; start cells in grey", db.DTrans(left, y0 + step * 0.5))
    note.size = step * 0.4
    top.shapes(text_layer).insert(note)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    index = view.load_layout(_write(layout, args.out), True)
    view.clear_layers()
    _layer(view, index, 50, 0xd9d9d9, 0)
    for number, (_, colour, _) in enumerate(GROUPS, 1):
        _layer(view, index, number, colour, 0)
    _layer(view, index, 100, 0x000000, 1, width=2)
    _layer(view, index, 101, 0x000000, 1)
    _layer(view, index, 102, 0x000000, 1)
    view.max_hier()
    view.zoom_box(db.DBox(x0 - 4, y0 - 4, left + 125, y1 + 4))
    view.save_image(str(args.out), args.width, round(args.width * (y1 - y0 + 8) / (left + 129 - x0)))
    args.out.with_suffix(".gds").unlink()
    for group, _, _ in GROUPS:
        print(f"{group:32s} {counts[group]:5d}")


if __name__ == "__main__":
    main()

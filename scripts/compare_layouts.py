#!/usr/bin/env python3
"""Compare two GDS or two DEF files by what they hold, not by their bytes; exit 1 when they differ."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

LAYOUT_SUFFIXES = {".gds", ".gds2", ".gdsii", ".oas"}

# A DEF section runs from "NAME count ;" to "END NAME", which has no semicolon.
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS"}


def read_layout(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


def compare_gds(path_a, path_b, show):
    """Cell by cell, layer by layer and object by object, with boxes and paths taken as polygons."""
    layout_a = read_layout(path_a)
    layout_b = read_layout(path_b)
    diff = db.LayoutDiff()
    counts = Counter()
    examples = []

    # The current cell and layer come from the begin and end events: asking the diff for the layer
    # outside a layer's shapes crashes KLayout.
    current = {"cell": "-", "layer": None}

    def begin_cell(cell_a, cell_b):
        current["cell"] = (cell_a or cell_b).name

    def begin_layer(layer, index_a, index_b):
        current["layer"] = str(layer)

    def end_layer():
        current["layer"] = None

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    diff.on_end_layer = end_layer

    def place():
        if current["layer"] is None:
            return current["cell"]
        return f"{current['cell']} {current['layer']}"

    def recorder(kind, arity):
        # KLayout hands an event as many arguments as the handler names, so each kind gets its own arity.
        def note(objects):
            where = place()
            counts[(kind, where)] += 1
            if len(examples) < show:
                examples.append(f"{kind} in {where}: {', '.join(str(item) for item in objects)}")
        if arity == 1:
            return lambda first: note([first])
        if arity == 3:
            return lambda name, first, second: note([name, first, second])
        if kind.startswith("instance_in_"):
            layout = layout_a if kind == "instance_in_a_only" else layout_b
            return lambda instance, properties: note([f"{layout.cell_name(instance.cell_index)} {instance.trans}"])
        return lambda first, second: note([first] if kind.endswith("_only") else [first, second])

    for event in dir(diff):
        if not event.startswith("on_") or not (event.endswith("_only") or event.endswith("_differs")):
            continue
        kind = event[3:]
        if kind.startswith(("cell_in_", "layer_in_")):
            arity = 1
        elif "meta_info" in kind:
            arity = 3
        else:
            arity = 2
        setattr(diff, event, recorder(kind, arity))

    # The events are only sent in verbose mode, which prints nothing at KLayout's default log level.
    flags = db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.Verbose
    same = diff.compare(layout_a, layout_b, flags)
    summary = f"{layout_a.cells()} and {layout_b.cells()} cells, dbu {layout_a.dbu} and {layout_b.dbu}"
    return same and not counts, summary, counts, examples


def def_statements(path):
    """{section: Counter of statements}, each statement with its white space and comments taken out."""
    sections = {}
    section = "HEADER"
    statement = []
    pending_end = False
    with open(path) as file:
        for line in file:
            if line.lstrip().startswith("#"):
                continue
            for token in line.split():
                if pending_end:
                    if token != section and not (section == "HEADER" and token == "DESIGN"):
                        raise ValueError(f"{path}: END {token} closes section {section}")
                    section = "HEADER"
                    pending_end = False
                    continue
                if not statement and token == "END":
                    pending_end = True
                    continue
                if token == ";":
                    text = " ".join(statement)
                    sections.setdefault(section, Counter())[text] += 1
                    if section == "HEADER" and statement and statement[0] in DEF_SECTIONS:
                        section = statement[0]
                    statement = []
                    continue
                if token.endswith(";") and not token.endswith("\\;"):
                    statement.append(token[:-1])
                    text = " ".join(statement)
                    sections.setdefault(section, Counter())[text] += 1
                    statement = []
                    continue
                statement.append(token)
    if statement or pending_end:
        raise ValueError(f"{path}: ends inside a statement or without END DESIGN")
    if "COMPONENTS" not in sections:
        raise ValueError(f"{path}: no COMPONENTS section, so this is no placed DEF")
    return sections


def compare_def(path_a, path_b, show):
    """Each section as a set of statements, so that only the order of components or nets may differ."""
    sections_a = def_statements(path_a)
    sections_b = def_statements(path_b)
    counts = Counter()
    examples = []
    for section in sorted(set(sections_a) | set(sections_b)):
        statements_a = sections_a.get(section, Counter())
        statements_b = sections_b.get(section, Counter())
        for side, only in (("a", statements_a - statements_b), ("b", statements_b - statements_a)):
            if not only:
                continue
            counts[(f"statement_in_{side}_only", section)] += sum(only.values())
            for text in sorted(only)[:max(0, show - len(examples))]:
                examples.append(f"{section} only in {side}: {text[:200]}")
    total = sum(sum(counter.values()) for counter in sections_a.values())
    summary = f"{total} statements in {len(sections_a)} sections"
    return not counts, summary, counts, examples


def kind_of(path):
    suffix = path.suffix.lower()
    if suffix in LAYOUT_SUFFIXES:
        return "layout"
    if suffix == ".def":
        return "def"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--show", type=int, default=10, help="differences to print")
    args = parser.parse_args()

    kinds = {kind_of(args.first), kind_of(args.second)}
    if len(kinds) != 1 or None in kinds:
        print(f"compare_layouts: give two GDS or OASIS files, or two DEF files: {args.first} {args.second}",
              file=sys.stderr)
        return 2
    for path in (args.first, args.second):
        if not path.is_file():
            print(f"compare_layouts: no file {path}", file=sys.stderr)
            return 2

    compare = compare_gds if kinds == {"layout"} else compare_def
    try:
        same, summary, counts, examples = compare(args.first, args.second, args.show)
    except (ValueError, RuntimeError, OSError) as error:
        print(f"compare_layouts: {error}", file=sys.stderr)
        return 2

    if same:
        print(f"compare_layouts: SAME {args.first} and {args.second} ({summary})")
        return 0
    for (kind, where), count in sorted(counts.items()):
        print(f"compare_layouts: {count} {kind} in {where}")
    for example in examples:
        print(f"compare_layouts:   {example}")
    total = sum(counts.values())
    print(f"compare_layouts: DIFFER {args.first} and {args.second}: {total} differences ({summary})")
    return 1


if __name__ == "__main__":
    sys.exit(main())

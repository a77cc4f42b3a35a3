#!/usr/bin/env python3
"""Merge the cells' layouts into the routed DEF and write the block's GDS."""

import argparse
import pathlib
import re
import sys

import klayout.db as db


def tcl_list(text, name):
    """Value of `set name [list ...]` in the platform's Tcl settings."""
    found = re.search(r"^set " + name + r" \[list ([^\]]*)\]", text, re.M)
    if not found:
        sys.exit(f"merge_gds: {name} is not set in platform.tcl")
    return found.group(1).split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="seven-layer platform folder")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--allow-empty", default="fakeram_.*",
                        help="cells that may stay without a layout (macros without GDS)")
    args = parser.parse_args()

    settings = (pathlib.Path(args.platform) / "platform.tcl").read_text()
    technology = db.Technology()
    technology.load(tcl_list(settings, "platform_klayout_tech")[0])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = tcl_list(settings, "platform_tech_lef") + tcl_list(settings, "platform_sc_lef") \
        + tcl_list(settings, "platform_macro_lef")
    options.lefdef_config = lefdef

    # DEF with the LEF views of the cells
    routed = db.Layout()
    routed.read(args.def_file, options)
    top = routed.top_cell()
    print(f"merge_gds: {args.def_file}: top cell {top.name}, dbu {routed.dbu}")

    # The LEF views of the cells give way to their layouts. Via cells stay.
    for cell in routed.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in tcl_list(settings, "platform_gds_files"):
        routed.read(gds)

    # Only the design's own tree goes out.
    merged = db.Layout()
    merged.dbu = routed.dbu
    merged.create_cell(top.name).copy_tree(top)

    empty = [cell.name for cell in merged.each_cell()
             if cell.is_empty() and cell.name != top.name and not cell.name.startswith("VIA")]
    allowed = re.compile(args.allow_empty)
    missing = [name for name in empty if not allowed.fullmatch(name)]
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")
    if empty:
        print(f"merge_gds: left without layout: {', '.join(sorted(empty))}")

    layers = sorted(f"{info.layer}/{info.datatype}" for info in merged.layer_infos())
    print(f"merge_gds: {merged.cells()} cells, layers {' '.join(layers)}")
    # The GDS header and every structure carry write dates unless told not to, so two runs would differ.
    save = db.SaveLayoutOptions()
    save.set_format_from_filename(args.out)
    save.gds2_write_timestamps = False
    merged.write(args.out, save)
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()

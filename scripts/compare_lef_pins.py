#!/usr/bin/env python3
"""Holds a LEF abstract's pins and size to another LEF's, or to a pin table of scripts/lef_pin_table.py."""
import argparse
import sys
from decimal import Decimal

from lef_pin_table import FormatError, read_lef, read_table, shape_key


def numbers(pair):
    return tuple(Decimal(value) for value in pair)


def shape_text(key):
    return " ".join(str(part) for part in key)


def pin_differences(reference, lef, reference_name):
    """Size, origin, pin set, directions, uses and shapes. Returns (pin or None, text) pairs."""
    problems = []
    if numbers(lef["size"]) != numbers(reference["size"]):
        problems.append((None, f"size {' x '.join(lef['size'])}, {reference_name} has {' x '.join(reference['size'])}"))
    if numbers(lef["origin"]) != numbers(reference["origin"]):
        problems.append((None, f"origin {' '.join(lef['origin'])}, {reference_name} has {' '.join(reference['origin'])}"))
    if lef["name"] != reference["name"]:
        problems.append((None, f"macro {lef['name']}, {reference_name} has {reference['name']}"))

    pins = {pin["name"]: pin for pin in lef["pins"]}
    known = {pin["name"] for pin in reference["pins"]}
    for expected in reference["pins"]:
        name = expected["name"]
        pin = pins.get(name)
        if pin is None:
            problems.append((name, f"pin {name} missing, index {expected['index']} in {reference_name}"))
            continue
        for field in ("direction", "use"):
            if pin[field] != expected[field]:
                problems.append((name, f"pin {name} {field} {pin[field] or 'none'}, "
                                       f"{reference_name} has {expected[field] or 'none'}"))
        shapes = sorted(shape_key(shape) for shape in pin["shapes"])
        wanted = sorted(shape_key(shape) for shape in expected["shapes"])
        if shapes != wanted:
            extra = [shape for shape in shapes if shape not in wanted]
            lost = [shape for shape in wanted if shape not in shapes]
            found = f"{shape_text(extra[0])}" if extra else "no other shape"
            listed = f"{shape_text(lost[0])}" if lost else "no other shape"
            counts = f" ({len(shapes)} shapes, {len(wanted)} in {reference_name})" if len(shapes) != len(wanted) else ""
            problems.append((name, f"pin {name} moved{counts}: {found}, {reference_name} has {listed}"))
    for pin in lef["pins"]:
        if pin["name"] not in known:
            problems.append((pin["name"], f"pin {pin['name']} added, index {pin['index']}"))
    return problems


def order_differences(reference, lef, reference_name):
    """Pins that both hold but at another place in the sequence. Missing and added pins are
    left out of both lists here, so one of them does not also show as a shift of every later pin."""
    names = {pin["name"] for pin in lef["pins"]}
    wanted = [pin for pin in reference["pins"] if pin["name"] in names]
    kept = {pin["name"] for pin in wanted}
    found = [pin for pin in lef["pins"] if pin["name"] in kept]
    problems = []
    for pin, expected in zip(found, wanted):
        if pin["name"] != expected["name"]:
            problems.append((pin["name"], f"pin order: {pin['name']} at index {pin['index']}, "
                                          f"where {reference_name} has {expected['name']}"))
    return problems


def against_lef(reference_path, lef_path):
    reference, lef = read_lef(reference_path), read_lef(lef_path)
    problems = pin_differences(reference, lef, "the reference")
    for _, problem in problems[:10]:
        print(f"compare_lef_pins: {problem}")
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"])
    verdict = "FAIL" if problems else "PASS"
    print(f"compare_lef_pins: {verdict}, {len(lef['pins'])} pins against {len(reference['pins'])}, {shapes} pin shapes, "
          f"{len(problems)} differences, size {lef['size']}")
    return verdict == "PASS"


def against_table(table_path, lef_path):
    reference, header = read_table(table_path)
    lef = read_lef(lef_path)
    print(f"compare_lef_pins: table {table_path}: {header.lstrip('# ')}")
    problems = pin_differences(reference, lef, "the table") + order_differences(reference, lef, "the table")
    for _, problem in problems[:10]:
        print(f"compare_lef_pins: {problem}")
    if len(problems) > 10:
        print(f"compare_lef_pins: {len(problems) - 10} more differences")

    shapes = sum(len(pin["shapes"]) for pin in reference["pins"])
    if problems:
        named = list(dict.fromkeys(pin for pin, _ in problems if pin))
        subject = f"pins {', '.join(named[:4])}{' ...' if len(named) > 4 else ''}" if named else problems[0][1]
        count = f"{len(problems)} difference{'s' if len(problems) > 1 else ''}"
        print(f"compare_lef_pins: FAIL, {lef_path} against {table_path}: {count}, {subject}")
        return False
    print(f"compare_lef_pins: PASS, {lef_path} against {table_path}: size {' x '.join(lef['size'])}, "
          f"{len(lef['pins'])} pins in the same order, {shapes} pin shapes")
    return True


def main():
    parser = argparse.ArgumentParser(
        description="Compares a LEF abstract's size and pins with a reference LEF, or with a pin table (--table).")
    parser.add_argument("--table", help="pin table written by scripts/lef_pin_table.py; then give one LEF")
    parser.add_argument("lefs", nargs="+", metavar="LEF", help="reference LEF and LEF, or the LEF to check with --table")
    args = parser.parse_args()
    if len(args.lefs) != (1 if args.table else 2):
        parser.error("give one LEF with --table, otherwise a reference LEF and a LEF")

    try:
        if args.table:
            passed = against_table(args.table, args.lefs[0])
        else:
            passed = against_lef(*args.lefs)
    except (FormatError, OSError) as error:
        print(f"compare_lef_pins: FAIL, cannot read {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

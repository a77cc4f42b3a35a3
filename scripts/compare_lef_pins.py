#!/usr/bin/env python3
"""Holds one LEF abstract's pins and size to another's: the same pins, directions, layers and shapes."""
import argparse
import re
import sys


def read(path):
    size, pins, pin, layer = None, {}, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, *words[1:5]))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pins[pin]["shapes"].sort()
            pin = None
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("lef")
    args = parser.parse_args()
    size_a, pins_a = read(args.reference)
    size_b, pins_b = read(args.lef)
    problems = []
    if size_a != size_b:
        problems.append(f"size {size_b} against {size_a}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            problems.append(f"pin {name} missing")
        elif name not in pins_a:
            problems.append(f"pin {name} added")
        elif pins_a[name] != pins_b[name]:
            problems.append(f"pin {name} differs")
    shapes = sum(len(pin["shapes"]) for pin in pins_a.values())
    for problem in problems[:10]:
        print(f"compare_lef_pins: {problem}")
    verdict = "FAIL" if problems or not pins_a else "PASS"
    print(f"compare_lef_pins: {verdict}, {len(pins_b)} pins against {len(pins_a)}, {shapes} pin shapes, "
          f"{len(problems)} differences, size {size_b}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Holds the antenna mute copy's register and reset cases to release 1.2's.

They may differ only in register accesses to ID (0x0000) or ANT_MUTE (0x0005),
at the same time and address.
"""
import argparse
import sys
from pathlib import Path

CASES = ["registers", "reset_all", "reset_core", "reset_reg"]
ADDRESSES = {"0000", "0005"}


def allowed(old, new):
    old_fields, new_fields = old.split(), new.split()
    return (len(old_fields) >= 3 and len(new_fields) >= 3
            and old_fields[0] in ("rd", "wr") and old_fields[:3] == new_fields[:3]
            and old_fields[2] in ADDRESSES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", type=Path, help="release 1.2's case folder")
    parser.add_argument("patched", type=Path, help="the patched copy's case folder")
    args = parser.parse_args()
    failures = 0
    for name in CASES:
        old_path, new_path = args.release / f"{name}.case", args.patched / f"{name}.case"
        if not old_path.is_file() or not new_path.is_file():
            print(f"ant_mute_cases: {name}: FAIL, missing {old_path if not old_path.is_file() else new_path}")
            failures += 1
            continue
        old_lines = old_path.read_text().splitlines()
        new_lines = new_path.read_text().splitlines()
        if len(old_lines) != len(new_lines):
            print(f"ant_mute_cases: {name}: FAIL, {len(new_lines)} lines against {len(old_lines)}")
            failures += 1
            continue
        changed = [number for number, (old, new) in enumerate(zip(old_lines, new_lines), 1) if old != new]
        wrong = [number for number in changed if not allowed(old_lines[number - 1], new_lines[number - 1])]
        if wrong:
            print(f"ant_mute_cases: {name}: FAIL, line {wrong[0]} differs outside ID and ANT_MUTE "
                  f"({len(wrong)} such lines)")
            failures += 1
        else:
            print(f"ant_mute_cases: {name}: pass, {len(changed)} lines differ, all ID or ANT_MUTE accesses")
    print("ant_mute_cases: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

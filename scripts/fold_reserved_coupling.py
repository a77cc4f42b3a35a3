#!/usr/bin/env python3
"""SPEF of the block alone, with its coupling to the chip's reserved M7 tracks grounded and scaled.

usage: scripts/fold_reserved_coupling.py [--factor 2] FILLED.spef BLOCK.spef

FILLED.spef is extracted, with every coupling kept, from a copy of the routed
DEF that has each reserved-track wire as a net of its own
(scripts/fill_reserved_tracks.py --own-nets, scripts/reserved_extract.tcl).
The block's database has no such nets, so in BLOCK.spef the reserved-track
nets are left out, and each coupling of a block net to one of them becomes a
capacitance to ground on the block net's node, multiplied by the factor: the
load of a chip bus that switches against the block wire when the factor is 2.
Every other line is copied, and each net's total capacitance is raised by
what the factor adds. The routed ECO times setup at SS on this SPEF, which is
what scripts/reserved_coupling.py judges.
"""
import argparse
import sys

RESERVED_PREFIX = "reserved_m7_"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("filled", help="SPEF of the filled copy, couplings kept")
    parser.add_argument("block", help="SPEF to write")
    parser.add_argument("--factor", type=float, default=2.0)
    args = parser.parse_args()

    reserved = set()
    folded_nets, folded_total, reserved_nets = 0, 0.0, 0

    def is_reserved(node):
        name = node.split(":")[0]
        return name in reserved or name.startswith(RESERVED_PREFIX)

    with open(args.filled) as spef, open(args.block, "w") as out:
        lines = iter(spef)
        section = None
        block = None
        for line in lines:
            if block is None:
                words = line.split()
                if line.startswith("*NAME_MAP"):
                    section = "map"
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif line.startswith("*D_NET"):
                    section = "nets"
                    block = [line]
                    continue
                if section == "map" and len(words) == 2 and words[0][1:].isdigit():
                    if words[1].startswith(RESERVED_PREFIX):
                        reserved.add(words[0])
                        continue
                if section == "ports" and words and words[0].startswith(RESERVED_PREFIX):
                    continue
                out.write(line)
                continue

            block.append(line)
            if not line.startswith("*END"):
                continue
            header = block[0].split()
            net = header[1]
            block_lines, block = block, None
            if is_reserved(net):
                reserved_nets += 1
                continue
            added, folded, part = 0.0, False, None
            for at, entry in enumerate(block_lines):
                if entry.startswith("*"):
                    part = entry.split()[0]
                    continue
                fields = entry.split()
                if part != "*CAP" or len(fields) != 4:
                    continue
                ends = [node for node in fields[1:3] if not is_reserved(node)]
                if len(ends) == 2:
                    continue
                if not ends:
                    sys.exit(f"fold_reserved_coupling: FAIL, a coupling of {net} joins two reserved-track nodes")
                value = float(fields[3])
                added += (args.factor - 1.0) * value
                folded_total += value
                folded = True
                block_lines[at] = f"{fields[0]} {ends[0]} {value * args.factor:.6g}\n"
            folded_nets += folded
            block_lines[0] = f"*D_NET {net} {float(header[2]) + added:.6g}\n"
            out.writelines(block_lines)
        if block is not None:
            sys.exit(f"fold_reserved_coupling: FAIL, {args.filled} ends inside a net")
    if not reserved or reserved_nets != len(reserved):
        sys.exit(f"fold_reserved_coupling: FAIL, {len(reserved)} {RESERVED_PREFIX}* names and "
                 f"{reserved_nets} of their nets in {args.filled}")
    print(f"fold_reserved_coupling: {reserved_nets} reserved-track nets left out, {folded_nets} block nets "
          f"with {folded_total * 1000:.1f} fF of coupling to them, grounded x {args.factor:g}")


if __name__ == "__main__":
    main()

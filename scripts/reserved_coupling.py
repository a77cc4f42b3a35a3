#!/usr/bin/env python3
"""Setup at SS with the chip's buses on the reserved M7 tracks switching against the block.

usage: scripts/reserved_coupling.py --pnr COMMAND --openroad COMMAND --platform DIR
           --sdc FUNC.sdc --routed ROUTED.def --filled FILLED.def --out DIR [--factor 2]

FILLED.def has each reserved-track wire as a net of its own
(scripts/fill_reserved_tracks.py --own-nets). OpenROAD extracts both DEFs as
sign-off does, but keeps every coupling, and the router times the SPEF. The
timer counts a coupling as a capacitance to ground, so the couplings of block
nets to those nets are multiplied by the factor in the SPEF. Hold at FF is
timed on ROUTED.def, as for a bus that switches with the block wire. A
negative slack in either fails.
"""
import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

RESERVED_PREFIX = "reserved_m7_"
HERE = Path(__file__).resolve().parent


def run_tool(command, script, environment, log):
    command = shlex.split(command) + [str(script)]
    with open(log, "w") as output:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    if status:
        sys.exit(f"reserved_coupling: FAIL, {script.name} stopped with status {status}, see {log}")


def scale_couplings(source, target, factor):
    """Multiply every coupling of a block net to a reserved-track net, on the block net's side."""
    reserved = set()
    scaled_total, nets_touched = 0.0, set()
    with open(source) as spef, open(target, "w") as out:
        lines = iter(spef)
        for line in lines:
            out.write(line)
            if line.startswith("*NAME_MAP"):
                break
        block = None
        for line in lines:
            words = line.split()
            if block is None:
                if len(words) == 2 and words[0][1:].isdigit() and words[1].startswith(RESERVED_PREFIX):
                    reserved.add(words[0])
                if line.startswith("*D_NET"):
                    block = [line]
                else:
                    out.write(line)
                continue
            block.append(line)
            if not line.startswith("*END"):
                continue

            header = block[0].split()
            net = header[1]
            added = 0.0
            if not owner(net, reserved):
                section = None
                for at, entry in enumerate(block):
                    if entry.startswith("*"):
                        section = entry.split()[0]
                        continue
                    fields = entry.split()
                    if section != "*CAP" or len(fields) != 4:
                        continue
                    if any(owner(node, reserved) for node in fields[1:3]):
                        value = float(fields[3])
                        added += (factor - 1.0) * value
                        fields[3] = f"{value * factor:.6g}"
                        block[at] = " ".join(fields) + "\n"
                        nets_touched.add(net)
                        scaled_total += value
                block[0] = f"*D_NET {net} {float(header[2]) + added:.6g}\n"
            out.writelines(block)
            block = None
    if not reserved:
        sys.exit(f"reserved_coupling: FAIL, {source} holds no {RESERVED_PREFIX}* nets")
    return len(reserved), len(nets_touched), scaled_total


def owner(node, reserved):
    name = node.split(":")[0]
    return name in reserved or name.startswith(RESERVED_PREFIX)


def slack(args, name, definition, spef, corner, side):
    result = args.out / f"{name}.slack"
    result.unlink(missing_ok=True)
    run_tool(args.pnr, HERE / "reserved_slack.tcl",
             {"PLATFORM_DIR": str(args.platform), "SDC_FUNC": str(args.sdc), "DEF": str(definition),
              "SPEF": str(spef), "CORNER": corner, "SIDE": side, "RESULT": str(result),
              "REPORT": str(args.out / f"{name}.rpt"), "ENDS": str(args.out / f"{name}.ends")},
             args.out / f"{name}.log")
    if not result.exists():
        sys.exit(f"reserved_coupling: FAIL, no slack from {name}, see {args.out / name}.log")
    worst, total, failing, ends, pin = result.read_text().split(maxsplit=4)
    return float(worst), float(total), int(failing), int(ends), pin.strip()


def endpoint_slacks(path):
    slacks = {}
    for line in open(path):
        value, pin = line.split(maxsplit=1)
        slacks[pin.strip()] = float(value)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pnr", required=True, help="the router's command line, without the script")
    parser.add_argument("--openroad", required=True, help="OpenROAD's executable, for the extraction")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--routed", type=Path, required=True)
    parser.add_argument("--filled", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--factor", type=float, default=2.0)
    parser.add_argument("--min-setup", type=float, default=0.0,
                        help="least setup slack at SS in ps with the coupling scaled by --factor")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # extraction
    extractor = f"{args.openroad} -no_splash -no_init -threads {os.environ.get('THREADS', '8')} -exit"
    for name, definition in (("routed", args.routed), ("filled", args.filled)):
        spef = args.out / f"{name}.spef"
        spef.unlink(missing_ok=True)
        run_tool(extractor, HERE / "reserved_extract.tcl",
                 {"PLATFORM_DIR": str(args.platform), "DEF": str(definition), "SPEF": str(spef)},
                 args.out / f"extract_{name}.log")
        if not spef.exists():
            sys.exit(f"reserved_coupling: FAIL, no {spef.name} from the extraction, see {args.out}/extract_{name}.log")

    # couplings to the reserved tracks
    factors = sorted({1.0, args.factor})
    for factor in factors:
        wires, nets, coupling = scale_couplings(args.out / "filled.spef", args.out / f"filled_x{factor:g}.spef", factor)
    print(f"reserved_coupling: {wires} reserved-track nets, {nets} block nets coupled to them, "
          f"{coupling * 1000:.1f} fF of coupling")

    # timing
    cases = [("routed_ss_setup", "empty tracks", args.routed, args.out / "routed.spef", "ss", "max"),
             ("routed_ff_hold", "empty tracks", args.routed, args.out / "routed.spef", "ff", "min")]
    for factor in factors:
        cases.append((f"filled_x{factor:g}_ss_setup", f"coupling x {factor:g}", args.filled,
                      args.out / f"filled_x{factor:g}.spef", "ss", "max"))
    failed = []
    print(f"{'case':<18}{'check':<10}{'WNS ps':>9}{'TNS ps':>11}{'failing':>9}  worst endpoint")
    for name, label, definition, spef, corner, side in cases:
        worst, total, failing, ends, pin = slack(args, name, definition, spef, corner, side)
        check = f"{'setup' if side == 'max' else 'hold'} {corner.upper()}"
        print(f"{label:<18}{check:<10}{worst:>+9.1f}{total:>11.1f}{failing:>9}  {pin}")
        judged = (side == "min") or (name == f"filled_x{args.factor:g}_ss_setup")
        floor = args.min_setup if side == "max" else 0.0
        if judged and worst < floor:
            failed.append(f"{check} with {label} is {worst:+.1f} ps, under {floor:+.1f} ps, at {pin}")
    # endpoints that lose most to the switching buses
    empty = endpoint_slacks(args.out / "routed_ss_setup.ends")
    switching = endpoint_slacks(args.out / f"filled_x{args.factor:g}_ss_setup.ends")
    losses = sorted((switching[pin] - empty[pin], pin) for pin in switching if pin in empty)
    print(f"largest setup losses at SS with coupling x {args.factor:g}, against empty tracks:")
    for loss, pin in losses[:5]:
        print(f"  {loss:+6.1f} ps to {switching[pin]:+6.1f} ps  {pin}")

    if failed:
        sys.exit("reserved_coupling: FAIL, " + "; ".join(failed))
    print(f"reserved_coupling: PASS, setup at SS at least {args.min_setup:+.1f} ps with coupling "
          f"x {args.factor:g}, hold at FF met")


if __name__ == "__main__":
    main()

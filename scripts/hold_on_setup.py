#!/usr/bin/env python3
"""Hold cells on the worst setup paths of a sign-off run, and the hold checks they serve."""

import argparse
import os
import pathlib
import subprocess
import sys
import textwrap

HERE = pathlib.Path(__file__).resolve().parent
SCAN_PINS = {"SI", "SE"}


class Failure(Exception):
    pass


def run_session(corner, run, tsv, log, threads, paths, cells=None):
    env = dict(os.environ, RUN=str(run), OUT=str(tsv), CORNER=corner, THREADS=str(threads), PATHS=str(paths))
    if cells:
        env["CELLS"] = str(cells)
    command = ["openroad", "-no_splash", "-exit", "-threads", str(threads), str(HERE / "hold_on_setup.tcl")]
    if tsv.exists():
        tsv.unlink()
    with open(log, "w") as handle:
        status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failure(f"{corner} session exited with {status}, see {log}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None


def read_tsv(tsv, shapes):
    """Rows of a session's TSV by kind, after checking every row against its expected width."""
    if not tsv.exists():
        raise Failure(f"{tsv} is missing")
    rows = {kind: [] for kind in shapes}
    for line_number, line in enumerate(tsv.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{tsv}:{line_number}"
        if fields[0] not in shapes or len(fields) not in shapes[fields[0]]:
            raise Failure(f"{where}: cannot parse '{line}'")
        rows[fields[0]].append((where, fields))
    if len(rows["done"]) != 1 or len(rows["corner"]) != 1:
        raise Failure(f"{tsv} is incomplete")
    return rows


def read_setup(tsv, wanted):
    rows = read_tsv(tsv, {"corner": {4}, "path": {5}, "hold": {7}, "done": {2}})
    worst = number(rows["corner"][0][1][2], rows["corner"][0][0])
    paths = {}
    for where, (_, rank, slack, start, end) in rows["path"]:
        paths[int(rank)] = {"slack": number(slack, where), "start": start, "end": end, "holds": []}
    if len(paths) < wanted:
        raise Failure(f"{tsv}: {len(paths)} setup paths found, {wanted} wanted")
    for where, (_, rank, cell, master, pin_in, pin_out, delay) in rows["hold"]:
        if int(rank) not in paths:
            raise Failure(f"{where}: hold cell on unknown path {rank}")
        paths[int(rank)]["holds"].append({"cell": cell, "master": master, "delay": number(delay, where)})
    return worst, paths


def read_hold(tsv):
    rows = read_tsv(tsv, {"corner": {4}, "cell": {4, 14}, "done": {2}})
    worst = number(rows["corner"][0][1][3], rows["corner"][0][0])
    cells = {}
    for where, fields in rows["cell"]:
        entry = {"master": fields[2], "reached": int(fields[3]), "endpoint": None}
        if len(fields) == 14:
            (endpoint, slack, path_slack, start, kind, launch, external, capture, delay,
             pin) = fields[4:]
            entry.update(endpoint=endpoint, slack=number(slack, where), path_slack=number(path_slack, where),
                         start=start, kind=kind, launch=number(launch, where),
                         external=number(external, where) if kind == "port" else 0.0,
                         capture=number(capture, where), delay=number(delay, where), pin=pin)
        cells[fields[1]] = entry
    return worst, cells


def reason(path, hold):
    if hold["endpoint"] is None:
        return "no hold check downstream"
    skew = hold["capture"] - hold["launch"] - hold["external"]
    shared = hold["endpoint"] != path["end"]
    if hold["pin"] in SCAN_PINS:
        return "shared fan-out with a scan path" if shared else "scan path"
    if hold["kind"] == "port":
        if shared:
            return "shared fan-out with a port input"
        return f"port input with {hold['external']:g} ps min delay"
    if shared:
        return f"shared fan-out with {skew:.0f} ps of clock skew"
    return f"clock skew between launch and capture of {skew:.0f} ps"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_report(out, run, wanted, setup_worst, paths, hold_worst, cells):
    header = ["Path", "Setup slack SS", "Hold cell", "Master", "Delay SS", "Hold endpoint", "Hold slack FF",
              "Without cell", "Skew", "Reason"]
    rows = []
    for rank in sorted(paths):
        path = paths[rank]
        for hold in path["holds"]:
            served = cells[hold["cell"]]
            if served["endpoint"] is None:
                rows.append([rank, f"{path['slack']:.1f}", hold["cell"], hold["master"], f"{hold['delay']:.1f}",
                             "none", "", "", "", reason(path, served)])
                continue
            skew = served["capture"] - served["launch"] - served["external"]
            rows.append([rank, f"{path['slack']:.1f}", hold["cell"], hold["master"], f"{hold['delay']:.1f}",
                         f"``{served['endpoint']}``", f"{served['slack']:.1f}",
                         f"{served['slack'] - served['delay']:.1f}", f"{skew:.1f}", reason(path, served)])
    carrying = sum(1 for path in paths.values() if path["holds"])
    distinct = len({hold["cell"] for path in paths.values() for hold in path["holds"]})

    intro = [
        f"This table covers the {wanted} worst setup endpoints of ``bfw`` at SS in functional mode, one path per "
        f"endpoint, from the sign-off run in ``{run}``. The design is loaded as sign-off loads it. Its worst "
        f"setup slack is {setup_worst:.2f} ps at SS and its worst hold slack {hold_worst:.2f} ps at FF.",
        f"{carrying} of the {wanted} paths carry hold cells, {distinct} distinct cells in all. "
        "Each hold cell is followed at FF to the endpoint with the least hold slack among those its output reaches.",
    ]
    notes = [
        "All times are in ps. The delay is the hold cell's own arc on the setup path. The hold endpoint, its slack "
        "and the skew come from the worst hold path through the cell to that endpoint. Skew is the capture clock "
        "arrival less the launch (for a port, its reference clock arrival plus the external delay), before "
        "uncertainty and reconvergence pessimism. The column \"Without cell\" subtracts the cell's FF delay from the "
        "hold slack and ignores the change in load, so it only shows whether the cell is still needed.",
        "A reason of shared fan-out means the hold endpoint is not the setup path's own, and the two share the net "
        "that the cell drives.",
    ]
    text = ["Hold cells on the worst setup paths", "===================================", ""]
    for paragraph in intro:
        text += textwrap.wrap(paragraph, 110) + [""]
    if rows:
        listed = [[rank, f"{path['slack']:.1f}", f"``{path['start']}``", f"``{path['end']}``"]
                  for rank, path in sorted(paths.items()) if path["holds"]]
        text += ["Paths", "-----", ""] + table(["Path", "Setup slack SS", "Startpoint", "Endpoint"], listed) + [""]
        text += ["Hold cells", "----------", ""] + table(header, rows) + [""]
        for paragraph in notes:
            text += textwrap.wrap(paragraph, 110) + [""]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(text).rstrip() + "\n")
    return carrying, distinct


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="rst table")
    parser.add_argument("--work", type=pathlib.Path, help="folder for the sessions' TSVs and logs")
    parser.add_argument("--reuse", action="store_true", help="read the TSVs of an earlier call")
    parser.add_argument("--paths", type=int, default=100)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    run = args.run.resolve()
    work = args.work or args.out.parent / "hold_on_setup"
    work.mkdir(parents=True, exist_ok=True)
    setup_tsv, hold_tsv = work / "SS.tsv", work / "FF.tsv"
    try:
        if not args.reuse:
            run_session("SS", run, setup_tsv, work / "SS.log", args.threads, args.paths)
            run_session("FF", run, hold_tsv, work / "FF.log", args.threads, args.paths, cells=setup_tsv)
        setup_worst, paths = read_setup(setup_tsv, args.paths)
        hold_worst, cells = read_hold(hold_tsv)
        missing = {hold["cell"] for path in paths.values() for hold in path["holds"]} - set(cells)
        if missing:
            raise Failure(f"{hold_tsv} lacks {' '.join(sorted(missing))}")
        carrying, distinct = write_report(args.out, args.run, args.paths, setup_worst, paths, hold_worst, cells)
    except Failure as problem:
        print(f"hold_on_setup: {problem}", file=sys.stderr)
        return 1
    print(f"hold_on_setup: {carrying} of {args.paths} worst setup paths at SS carry hold cells "
          f"({distinct} distinct), table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

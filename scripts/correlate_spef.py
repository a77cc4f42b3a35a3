#!/usr/bin/env python3
"""Compare two SPEF files of one layout net by net.

usage: correlate_spef.py REFERENCE.spef OTHER.spef [--nets OUT.tsv] [--top N]
"""

import argparse
import statistics
import sys


class Net:
    __slots__ = ("total", "ground", "coupling", "resistance", "resistors", "nodes", "partners")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.resistors = 0
        self.nodes = 0
        self.partners = set()


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    names = {}
    nets = {}
    scale = {"cap": None, "res": None}
    section = None
    net = None
    net_name = None

    def resolve(token):
        base, colon, pin = token.partition(":")
        if base.startswith("*") and base[1:].isdigit():
            base = names[base]
        return unescape(base), pin

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                scale["cap"] = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif head == "*R_UNIT":
                scale["res"] = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                if scale["cap"] is None or scale["res"] is None:
                    raise SystemExit(f"{path}:{number}: D_NET before the units")
                net_name, _ = resolve(words[1])
                net = Net(float(words[2]) * scale["cap"])
                nets[net_name] = net
                section = "net"
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif section == "*CONN":
                continue
            elif head == "*END":
                net = None
                section = None
            elif head.startswith("*") and not head[1:].isdigit():
                if section not in (None, "map"):
                    raise SystemExit(f"{path}:{number}: unexpected {head} inside a net")
                section = None
            elif section == "map":
                if len(words) != 2:
                    raise SystemExit(f"{path}:{number}: bad name map line")
                names[words[0]] = words[1]
            elif section == "*CAP":
                if len(words) == 3:
                    net.ground += float(words[2]) * scale["cap"]
                    net.nodes += 1
                elif len(words) == 4:
                    value = float(words[3]) * scale["cap"]
                    net.coupling += value
                    first, _ = resolve(words[1])
                    second, _ = resolve(words[2])
                    net.partners.add(second if first == net_name else first)
                else:
                    raise SystemExit(f"{path}:{number}: bad capacitance line")
            elif section == "*RES":
                if len(words) != 4:
                    raise SystemExit(f"{path}:{number}: bad resistance line")
                net.resistance += float(words[3]) * scale["res"]
                net.resistors += 1
            elif section is not None:
                raise SystemExit(f"{path}:{number}: unparsed line")
    if not nets:
        raise SystemExit(f"{path}: no nets")
    return nets


def totals(nets):
    return {
        "nets": len(nets),
        "total": sum(n.total for n in nets.values()),
        "ground": sum(n.ground for n in nets.values()),
        "coupling": sum(n.coupling for n in nets.values()),
        "resistance": sum(n.resistance for n in nets.values()),
        "resistors": sum(n.resistors for n in nets.values()),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--nets", help="per-net table")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    reference = read_spef(args.reference)
    other = read_spef(args.other)

    # Totals, capacitance in pF and resistance in kohm
    print(f"{'':12}{'reference':>14}{'other':>14}{'ratio':>9}")
    ref_sum, other_sum = totals(reference), totals(other)
    for key in ("nets", "total", "ground", "coupling", "resistance", "resistors"):
        unit = {"total": 1e-3, "ground": 1e-3, "coupling": 1e-3, "resistance": 1e-3}.get(key, 1)
        a, b = ref_sum[key] * unit, other_sum[key] * unit
        ratio = b / a if a else float("nan")
        print(f"{key:12}{a:14.3f}{b:14.3f}{ratio:9.4f}")

    # Net by net
    common = sorted(set(reference) & set(other))
    only_reference = set(reference) - set(other)
    only_other = set(other) - set(reference)
    print(f"common nets {len(common)}, only in reference {len(only_reference)}, only in other {len(only_other)}")
    for label, names, nets in (("reference", only_reference, reference), ("other", only_other, other)):
        if names:
            cap = sum(nets[n].total for n in names) * 1e-3
            print(f"  only in {label}: {cap:.3f} pF, e.g. {', '.join(sorted(names)[:5])}")
    ratios = [other[n].total / reference[n].total for n in common if reference[n].total > 0]
    if not ratios:
        raise SystemExit("no common nets with capacitance")
    ratios.sort()
    quantile = lambda q: ratios[min(len(ratios) - 1, int(q * len(ratios)))]
    print(f"total cap ratio per net: median {statistics.median(ratios):.4f}, "
          f"10% {quantile(0.1):.4f}, 90% {quantile(0.9):.4f}, min {ratios[0]:.4f}, max {ratios[-1]:.4f}")
    for key in ("ground", "coupling", "resistance"):
        pairs = [(getattr(reference[n], key), getattr(other[n], key)) for n in common]
        picked = [b / a for a, b in pairs if a > 0]
        print(f"{key} ratio per net: median {statistics.median(picked):.4f}")
    nodes = [(reference[n].nodes, other[n].nodes) for n in common]
    print(f"ground nodes: reference {sum(a for a, _ in nodes)}, other {sum(b for _, b in nodes)}")
    partners = [(len(reference[n].partners), len(other[n].partners)) for n in common]
    print(f"coupling partners: reference {sum(a for a, _ in partners)}, other {sum(b for _, b in partners)}")

    excess = sorted(common, key=lambda n: other[n].total - reference[n].total, reverse=True)
    print(f"largest excess (fF): net, reference total/ground/coupling, other total/ground/coupling")
    for name in excess[:args.top]:
        r, o = reference[name], other[name]
        print(f"  {name}  {r.total:.3f}/{r.ground:.3f}/{r.coupling:.3f}  {o.total:.3f}/{o.ground:.3f}/{o.coupling:.3f}")

    if args.nets:
        with open(args.nets, "w") as out:
            out.write("net\tref_total\tref_ground\tref_coupling\tref_res\tother_total\tother_ground\tother_coupling\tother_res\n")
            for name in common:
                r, o = reference[name], other[name]
                out.write(f"{name}\t{r.total:.5f}\t{r.ground:.5f}\t{r.coupling:.5f}\t{r.resistance:.3f}\t"
                          f"{o.total:.5f}\t{o.ground:.5f}\t{o.coupling:.5f}\t{o.resistance:.3f}\n")


if __name__ == "__main__":
    sys.exit(main())

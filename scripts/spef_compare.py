#!/usr/bin/env python3
"""Compare two SPEF files net by net: total capacitance and the sum of resistances of each net.

Written for the comparison of the global route's parasitic estimate with the extraction of the routed
wires (runs/r19_release.rst). Nets are split into clock nets (by name) and signal nets, and into bands
of the first file's capacitance. Fails where a file cannot be read or the two share no net.
usage: spef_compare.py ESTIMATE.spef EXTRACTED.spef
"""
import re
import statistics
import sys

CLOCK = re.compile(r"(^|/)(clk|clknet|delaynet|clkload)|gclk|gated_clk")


def read(path):
    names = {}
    nets = {}
    units = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                fields = line.split()
                units[fields[0]] = (float(fields[1]), fields[2])
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                current = [float(fields[2]), 0.0]
                nets[name.replace("\\", "")] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "names" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    current[1] += float(fields[3])
    if not nets:
        raise SystemExit(f"spef_compare: no net in {path}")
    # Both files in fF and ohm
    scales = {"FF": 1.0, "PF": 1000.0, "OHM": 1.0, "KOHM": 1000.0}
    try:
        cap = units["*C_UNIT"][0] * scales[units["*C_UNIT"][1].upper()]
        res = units["*R_UNIT"][0] * scales[units["*R_UNIT"][1].upper()]
    except KeyError as error:
        raise SystemExit(f"spef_compare: {path} has no or an unknown unit: {error}")
    for values in nets.values():
        values[0] *= cap
        values[1] *= res
    return nets


def summary(label, pairs):
    if not pairs:
        return f"{label:<28} no nets"
    cap_ratio = sum(b[0] for a, b in pairs) / sum(a[0] for a, b in pairs)
    res_pairs = [(a, b) for a, b in pairs if a[1] > 0]
    res_ratio = sum(b[1] for a, b in res_pairs) / sum(a[1] for a, b in res_pairs) if res_pairs else float("nan")
    median = statistics.median(b[0] / a[0] for a, b in pairs if a[0] > 0)
    return (f"{label:<28} {len(pairs):>7} nets  capacitance x{cap_ratio:.3f} (median x{median:.3f})  "
            f"resistance x{res_ratio:.3f}")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    first = read(sys.argv[1])
    second = read(sys.argv[2])
    common = sorted(set(first) & set(second))
    if not common:
        raise SystemExit("spef_compare: the files share no net")
    print(f"{len(first)} and {len(second)} nets, {len(common)} in both; capacitance in fF, resistance in ohm")
    print("second file against the first, summed over the nets of each group:")
    clock = [(first[n], second[n]) for n in common if CLOCK.search(n)]
    signal = [(first[n], second[n]) for n in common if not CLOCK.search(n)]
    print(summary("clock nets", clock))
    print(summary("signal nets", signal))
    bands = [(0, 1), (1, 3), (3, 10), (10, 1e9)]
    for low, high in bands:
        group = [(a, b) for a, b in signal if low <= a[0] < high]
        print(summary(f"signal, {low} to {high if high < 1e9 else 'more'} fF", group))


if __name__ == "__main__":
    main()

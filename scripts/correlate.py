#!/usr/bin/env python3
"""Compare the flow's final timing with sign-off's, endpoint by endpoint.

For every mode and corner, the flow's final report (flow/final_report.tcl) lists the worst slack at
each endpoint, and sign-off's timing run lists the same in its sta.tsv. This script takes the worst N
endpoints of each side (setup and hold) from both lists, puts the two slacks of each endpoint side by
side, and compares the register that each took as the reference of its port delays (at_mean_arrival).
It writes a table and fails where the two differ by more than the limit, where an endpoint is timed by
one and not the other, or where a list is missing or cannot be read.
"""
import argparse
import csv
import os
import sys

MODES = ("wide", "narrow", "shift")
CORNERS = ("SS", "TT", "FF")


class Unreadable(Exception):
    pass


def read_flow(path):
    """{(side, endpoint): slack_ps} from a flow endpoint list; the worst slack where a pin repeats."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    slacks = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["side", "endpoint", "slack_ps"]:
        raise Unreadable(f"{path} has no header side, endpoint, slack_ps")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3 or row[0] not in ("max", "min"):
            raise Unreadable(f"{path} line {number} cannot be read: {row}")
        key = (row[0], row[1])
        value = float(row[2])
        slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        raise Unreadable(f"{path} lists no endpoint")
    return slacks


def read_signoff(path):
    """{(side, endpoint): slack_ps} and {clock: reference pin} from sign-off's sta.tsv."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    slacks = {}
    references = {}
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.reader(handle, delimiter="\t"), start=1):
            if not row:
                continue
            if row[0] == "slack":
                if len(row) < 6 or row[1] not in ("max", "min"):
                    raise Unreadable(f"{path} line {number} is a slack row that cannot be read: {row}")
                key = (row[1], row[5])
                value = float(row[4]) * 1000.0
                slacks[key] = min(value, slacks.get(key, value))
            elif row[0] == "reference":
                if len(row) < 3:
                    raise Unreadable(f"{path} line {number} is a reference row that cannot be read: {row}")
                references[row[1]] = row[2]
    if not slacks:
        raise Unreadable(f"{path} has no slack rows")
    return slacks, references


def read_references(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    references = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise Unreadable(f"{path} line {number} cannot be read: {line!r}")
            references[fields[0]] = fields[1]
    return references


def worst(slacks, side, count):
    entries = sorted((value, pin) for (s, pin), value in slacks.items() if s == side)
    return [pin for value, pin in entries[:count]]


def compare(flow_dir, signoff_dir, count, limit):
    """Lines of the table and the list of failures."""
    lines = []
    failures = []
    header = f"{'mode':<7}{'corner':<7}{'side':<6}{'endpoints':>10}{'worst flow':>12}{'worst s/o':>11}{'max |diff|':>12}  at"
    lines.append(header)
    for mode in MODES:
        for corner in CORNERS:
            base = os.path.join(flow_dir, f"6_final_{mode}_{corner}")
            flow = read_flow(base + "_endpoints.tsv")
            signoff, signoff_references = read_signoff(os.path.join(signoff_dir, mode, corner, "sta.tsv"))
            flow_references = read_references(base + "_references.tsv")
            for side, name in (("max", "setup"), ("min", "hold")):
                pins = []
                for pin in worst(signoff, side, count) + worst(flow, side, count):
                    if pin not in pins:
                        pins.append(pin)
                largest = 0.0
                where = ""
                for pin in pins:
                    if (side, pin) not in flow or (side, pin) not in signoff:
                        failures.append(f"{mode} {corner} {name}: {pin} is timed by only one of the two")
                        continue
                    difference = flow[(side, pin)] - signoff[(side, pin)]
                    if abs(difference) >= abs(largest):
                        largest = difference
                        where = pin
                    if abs(difference) > limit:
                        failures.append(f"{mode} {corner} {name}: {pin} flow {flow[(side, pin)]:.1f} ps, "
                                        f"sign-off {signoff[(side, pin)]:.1f} ps")
                flow_worst = min(v for (s, _), v in flow.items() if s == side)
                signoff_worst = min(v for (s, _), v in signoff.items() if s == side)
                lines.append(f"{mode:<7}{corner:<7}{name:<6}{len(pins):>10}{flow_worst:>12.1f}{signoff_worst:>11.1f}"
                             f"{largest:>+12.1f}  {where}")
            for clock, pin in sorted(signoff_references.items()):
                if flow_references.get(clock) != pin:
                    failures.append(f"{mode} {corner}: the reference of {clock} is {flow_references.get(clock)} in the "
                                    f"flow and {pin} in sign-off")
            timed_flow = sum(1 for s, _ in flow if s == "max")
            timed_signoff = sum(1 for s, _ in signoff if s == "max")
            lines.append(f"{'':<14}endpoints timed for setup: flow {timed_flow}, sign-off {timed_signoff}; "
                         f"references {len(signoff_references)} compared")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--flow", default="build/flow/reports", help="folder of the flow's final reports")
    parser.add_argument("--signoff", default="build/signoff/full/timing", help="sign-off's timing folder")
    parser.add_argument("--count", type=int, default=20, help="worst endpoints of each side from each list")
    parser.add_argument("--limit", type=float, default=3.0, help="largest difference allowed, ps")
    parser.add_argument("--out", help="file for the table")
    arguments = parser.parse_args()
    try:
        lines, failures = compare(arguments.flow, arguments.signoff, arguments.count, arguments.limit)
    except (Unreadable, ValueError) as error:
        print(f"FAIL correlation: {error}")
        return 2
    text = "\n".join(lines) + "\n"
    if failures:
        text += "\n".join(failures) + "\n"
    verdict = "PASS" if not failures else "FAIL"
    text += (f"{verdict} correlation: {len(failures)} differences over {arguments.limit} ps or endpoints timed by one "
             f"side only, worst {arguments.count} endpoints of each side in each mode and corner\n")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import sys

COLUMNS = ["port", "direction", "clock", "side", "edge", "slack", "group", "latency", "far_end"]


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            row = dict(zip(COLUMNS, fields))
            try:
                row["slack"] = float(row["slack"])
                row["latency"] = float(row["latency"])
            except ValueError:
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            key = (row["port"], row["clock"], row["side"], row["edge"])
            if key in rows:
                raise SystemExit(f"{path}:{number}: {' '.join(key)} appears twice")
            rows[key] = row
    if not rows:
        raise SystemExit(f"{path}: no arcs")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("view")
    parser.add_argument("--label", default="")
    parser.add_argument("--tolerance", type=float, default=0.020, help="ns")
    arguments = parser.parse_args()

    netlist = read_table(arguments.netlist)
    view = read_table(arguments.view)
    label = f"{arguments.label}: " if arguments.label else ""
    misses = []
    for key in sorted(set(netlist) - set(view)):
        misses.append(f"{' '.join(key)}: timed on the netlist, no arc in the view")
    for key in sorted(set(view) - set(netlist)):
        misses.append(f"{' '.join(key)}: an arc in the view, not timed on the netlist")

    # A difference is the view's slack less the netlist's, so a positive one
    # is a view that promises more than the layout gives.
    compared = 0
    largest = (0.0, "none")
    explained = []
    for key in sorted(set(netlist) & set(view)):
        name = " ".join(key)
        difference = view[key]["slack"] - netlist[key]["slack"]
        latency = netlist[key]["latency"]
        compared += 1
        if latency:
            rest = difference - latency
            explained.append((name, difference, latency))
            if abs(rest) > arguments.tolerance:
                misses.append(f"{name}: the view's slack is {difference:+.4f} ns from the netlist's, "
                              f"{rest:+.4f} ns beyond the {latency:.4f} ns of clock latency that the bound leaves out")
            continue
        if abs(difference) > abs(largest[0]):
            largest = (difference, name)
        if abs(difference) > arguments.tolerance:
            misses.append(f"{name}: the view's slack is {difference:+.4f} ns from the netlist's "
                          f"({view[key]['slack']:.4f} against {netlist[key]['slack']:.4f} ns)")

    print(f"{label}{compared} arcs compared, largest difference {largest[0]:+.4f} ns ({largest[1]}), "
          f"{len(explained)} under a bound that ignores clock latency")
    for name, difference, latency in explained:
        print(f"{label}bound {name}: {difference:+.4f} ns, clock latency {latency:.4f} ns")
    for miss in misses[:40]:
        print(f"MISS {label}{miss}")
    if len(misses) > 40:
        print(f"MISS {label}and {len(misses) - 40} more")
    verdict = "FAIL" if misses else "PASS"
    print(f"LIBERTY VIEWS {verdict} {arguments.label}".rstrip())
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import sys

COLUMNS = ["port", "direction", "side", "slack", "crpr", "far_end"]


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
            key = (row["port"], row["side"])
            if key in rows:
                raise SystemExit(f"{path}:{number}: {key} appears twice")
            rows[key] = row
    if not rows:
        raise SystemExit(f"{path}: no ports")
    return rows


# Slack before the removal of common clock pessimism: a hold credit lowers
# the required time, a setup credit raises it.
def raw_slack(row):
    slack = float(row["slack"])
    crpr = float(row["crpr"])
    return slack - crpr if row["side"] == "max" else slack + crpr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("committed")
    parser.add_argument("handoff")
    parser.add_argument("--label", default="")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns")
    arguments = parser.parse_args()

    committed = read_table(arguments.committed)
    handoff = read_table(arguments.handoff)
    misses = []
    for key in sorted(set(committed) - set(handoff)):
        misses.append(f"{key[0]} {key[1]}: only in the committed session")
    for key in sorted(set(handoff) - set(committed)):
        misses.append(f"{key[0]} {key[1]}: only in the hand-off session")

    timed = 0
    widest_raw = 0.0
    widest_slack = (0.0, "")
    worst = {"max": None, "min": None}
    for key in sorted(set(committed) & set(handoff)):
        ours, theirs = committed[key], handoff[key]
        port, side = key
        if (ours["slack"] == "none") != (theirs["slack"] == "none"):
            misses.append(f"{port} {side}: timed in one session only "
                          f"(committed {ours['slack']}, hand-off {theirs['slack']})")
            continue
        if ours["slack"] == "none":
            continue
        timed += 1
        if ours["far_end"].replace("\\", "") != theirs["far_end"].replace("\\", ""):
            misses.append(f"{port} {side}: worst path ends at {ours['far_end']} "
                          f"against {theirs['far_end']}")
        difference = raw_slack(theirs) - raw_slack(ours)
        widest_raw = max(widest_raw, abs(difference))
        if abs(difference) > arguments.tolerance:
            misses.append(f"{port} {side}: slack {theirs['slack']} ns against {ours['slack']} ns "
                          f"(crpr {theirs['crpr']} and {ours['crpr']}), {difference:+.4f} ns apart")
        gap = float(ours["slack"]) - float(theirs["slack"])
        if abs(gap) > abs(widest_slack[0]):
            widest_slack = (gap, f"{port} {side}")
        slack = float(theirs["slack"])
        if worst[side] is None or slack < worst[side][0]:
            worst[side] = (slack, port)

    if timed == 0:
        misses.append("no port is timed in either session")
    label = f"{arguments.label}: " if arguments.label else ""
    print(f"{label}{timed} port paths compared, "
          f"largest difference {widest_raw:.4f} ns before common-path credit, "
          f"{widest_slack[0]:.4f} ns of credit at most ({widest_slack[1] or 'none'})")
    for side, name in (("max", "setup"), ("min", "hold")):
        if worst[side]:
            print(f"{label}worst {name} slack at a port {worst[side][0]:.4f} ns ({worst[side][1]})")
    for miss in misses[:40]:
        print(f"MISS {label}{miss}")
    if len(misses) > 40:
        print(f"MISS {label}and {len(misses) - 40} more")
    if misses:
        print(f"HANDOFF TIMING FAIL {arguments.label}".rstrip())
        return 1
    print(f"HANDOFF TIMING PASS {arguments.label}".rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Flow slack against sign-off slack on the worst endpoints of a level.

select: writes the worst endpoints of sign-off's timing tables (func mode) for
        setup and hold at the slow and fast corners.
compare: joins the flow's slack of those endpoints with sign-off's and prints
        the table, the largest and the median difference.
"""
import statistics
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
KINDS = {"max": {"setup", "output", "latch"}, "min": {"hold", "output"}}


def signoff_slack(run_dir, corner):
    table = Path(run_dir) / "timing" / "func" / CORNERS[corner] / "sta.tsv"
    if not table.is_file():
        sys.exit(f"slack_correlation: missing {table}")
    slack = {"max": {}, "min": {}}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            sys.exit(f"slack_correlation: unread line in {table}: {line}")
        side, kind, value, endpoint = fields[1], fields[2], float(fields[4]), fields[5]
        if kind in KINDS[side]:
            slack[side][endpoint] = min(value, slack[side].get(endpoint, value))
    if not slack["max"] or not slack["min"]:
        sys.exit(f"slack_correlation: no setup or hold slack in {table}")
    return slack


def select(run_dir, count, out):
    with open(out, "w") as handle:
        for corner in CORNERS:
            slack = signoff_slack(run_dir, corner)
            for side in ("max", "min"):
                worst = sorted(slack[side].items(), key=lambda item: item[1])[:count]
                for endpoint, _ in worst:
                    handle.write(f"{side}\t{corner}\t{endpoint}\n")


def compare(run_dir, flow_table, label):
    flow = {}
    for line in Path(flow_table).read_text().splitlines():
        side, corner, endpoint, value = line.split("\t")
        flow[(side, corner, endpoint)] = float(value)
    if not flow:
        sys.exit(f"slack_correlation: {flow_table} is empty")
    print(f"{label}: flow slack minus sign-off slack, ns")
    print(f"{'check':<12} {'corner':<6} {'ends':>5} {'largest':>9} {'median':>8} {'optimistic':>11} {'worst sign-off':>15} {'worst flow':>11}")
    largest_all = 0.0
    for corner in CORNERS:
        slack = signoff_slack(run_dir, corner)
        for side, check in (("max", "setup"), ("min", "hold")):
            keys = [key for key in flow if key[0] == side and key[1] == corner]
            if not keys:
                sys.exit(f"slack_correlation: no {check} endpoints at {corner} in {flow_table}")
            differences = []
            for key in keys:
                if key[2] not in slack[side]:
                    sys.exit(f"slack_correlation: sign-off has no {check} slack at {key[2]}")
                differences.append(flow[key] - slack[side][key[2]])
            largest = max(differences, key=abs)
            largest_all = max(largest_all, abs(largest))
            worst_signoff = min(slack[side][key[2]] for key in keys)
            worst_flow = min(flow[key] for key in keys)
            print(f"{check:<12} {corner:<6} {len(keys):>5} {largest:>+9.3f} {statistics.median(differences):>+8.3f} {max(differences):>+11.3f}"
                  f" {worst_signoff:>15.3f} {worst_flow:>11.3f}")
    print(f"{label}: largest difference {largest_all:.3f} ns")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "select":
        select(sys.argv[2], int(sys.argv[3]), sys.argv[4])
    elif len(sys.argv) == 5 and sys.argv[1] == "compare":
        compare(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit("usage: slack_correlation.py select SIGNOFF_DIR COUNT OUT | compare SIGNOFF_DIR FLOW_TSV LABEL")

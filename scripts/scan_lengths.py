#!/usr/bin/env python3
"""Print the expected length of every chain as plusargs for the scan shift bench."""
import re
import sys


def chains(path):
    lengths = {}
    partitions = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            match = re.fullmatch(r"scan_in\[(\d+)\]", fields[0]) if fields else None
            if match:
                chain = int(match.group(1))
                lengths[chain] = int(fields[3])
                partitions[chain] = fields[4] if len(fields) > 4 else ""
    if not lengths:
        sys.exit(f"no chains in {path}")
    return lengths, partitions


# A top chain runs through its own segment and then the partition chain on
# the same bit of the partition's scan_in (top chain 2k + j into station k,
# chain j).
station, _ = chains(sys.argv[1])
if len(sys.argv) > 2:
    top, partitions = chains(sys.argv[2])
    lengths = {}
    for chain, flops in top.items():
        lengths[chain] = flops + (station[chain % 2] if partitions[chain] else 0)
else:
    lengths = station
print(" ".join(f"+length{chain}={lengths[chain]}" for chain in sorted(lengths)))

#!/usr/bin/env python3
"""Copy a netlist with the scan data input of one flop tied low, which cuts its chain there."""
import re
import sys

source, output, number = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(source) as netlist:
    text = netlist.read()

links = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
if number >= len(links):
    sys.exit(f"{source} has {len(links)} scan data pins, not {number + 1}")
link = links[number]
print(f"scan link {number} of {len(links)} cut: {link.group(0)}")
with open(output, "w") as result:
    result.write(text[:link.start()] + ".SCD(1'b0)" + text[link.end():])

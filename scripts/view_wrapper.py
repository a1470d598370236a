#!/usr/bin/env python3

import argparse
import re
import sys

# The wrapper takes another name, so that the block's own cell keeps
# mcf_top and the hand-off constraints find the same ports.
BLOCK = "mcf_top"
WRAPPER = "mcf_top_view"


def port_declarations(path):
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(rf"\bmodule\s+{BLOCK}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"{path}: no module {BLOCK}")
    ports = []
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width.strip(), name.strip()))
    if not ports:
        raise SystemExit(f"{path}: module {BLOCK} declares no ports")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("wrapper")
    arguments = parser.parse_args()

    ports = port_declarations(arguments.netlist)
    lines = [f"module {WRAPPER} ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {BLOCK} u_view (\n    {connections});")
    lines.append("endmodule")
    with open(arguments.wrapper, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")
    print(f"view wrapper: {len(ports)} port declarations of {arguments.netlist} in {arguments.wrapper}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

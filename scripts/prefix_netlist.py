#!/usr/bin/env python3
"""Copy a netlist with a prefix on the modules that it defines and cell names mapped."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--prefix", required=True)
parser.add_argument("--map", action="append", default=[], metavar="CELL=MODULE")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

# Modules of the netlist get the prefix, mapped cells their new module, both
# only where the name stands as a module or an instance's module.
names = {name: arguments.prefix + name for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)}
for pair in arguments.map:
    cell, module = pair.split("=")
    names[cell] = module
if names:
    pattern = re.compile(r"^(\s*(?:module\s+)?)(" + "|".join(map(re.escape, names)) + r")(?=[\s(#])", re.M)
    text = pattern.sub(lambda match: match.group(1) + names[match.group(2)], text)

with open(arguments.output, "w") as result:
    result.write(text)

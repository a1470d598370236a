#!/usr/bin/env python3
"""Copy a netlist with one output port bit driven inverted, so that a comparison must fail on it."""
import re
import sys

source, output, port = sys.argv[1], sys.argv[2], sys.argv[3]
request = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", port)
if not request:
    sys.exit(f"{port} is neither a port nor a port bit")
name, bit = request.group(1), request.group(2)
with open(source) as netlist:
    text = netlist.read()

# MODULE THAT DECLARES THE OUTPUT
declaration = None
for module in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule\b", text, re.M | re.S):
    found = re.search(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?" + name + r"\s*;[^\n]*\n", module.group(0), re.M)
    if found:
        declaration = found
        break
if declaration is None:
    sys.exit(f"{source} declares no output {name}")
if (bit is None) != (declaration.group(1) is None):
    sys.exit(f"{port} does not match the declaration of {name} in {module.group(1)}")
if bit is not None and not min(map(int, declaration.group(1, 2))) <= int(bit) <= max(map(int, declaration.group(1, 2))):
    sys.exit(f"{port} lies outside {name}[{declaration.group(1)}:{declaration.group(2)}]")

# RENAME THE DRIVEN NET
# Escaped names, which may contain the port's name, are skipped whole, and a
# use of the whole bus outside the declarations would bypass the inversion.
body = module.group(0)
header_end = body.index(";")
original = f"{name}_{bit}_original" if bit is not None else f"{name}_original"
if re.search(r"(?<![\w\\$])" + original + r"\b", body):
    sys.exit(f"{module.group(1)} already has a net {original}")
pieces = []
last = 0
renamed = 0
shift = 0
for token in re.finditer(r"\\\S+|(?<![\w.$])" + name + r"\b(\s*\[[^\]]*\])?", body):
    if token.group(0).startswith("\\"):
        continue
    index = token.group(1)
    inside_declarations = token.start() < header_end or declaration.start() <= token.start() < declaration.end()
    if index is None and inside_declarations:
        continue
    if index is None and bit is not None:
        sys.exit(f"{module.group(1)} uses the whole bus {name} at offset {token.start()}")
    if index is not None and bit is None:
        sys.exit(f"{module.group(1)} indexes the single bit {name} ({token.group(0)})")
    if index is not None and not re.fullmatch(r"\[\s*\d+\s*\]", index.strip()):
        sys.exit(f"{module.group(1)} uses a part of {name} ({token.group(0)})")
    if index is not None and int(index.strip()[1:-1]) != int(bit):
        continue
    pieces.append(body[last:token.start()] + original)
    last = token.end()
    renamed += 1
    if token.start() < declaration.start():
        shift += len(original) - len(token.group(0))
if renamed == 0:
    sys.exit(f"nothing in {module.group(1)} drives {port}")
pieces.append(body[last:])
body = "".join(pieces)

# INVERTED DRIVE
inversion = f" wire {original};\n assign {port} = ~{original};\n"
split = declaration.end() + shift
body = body[:split] + inversion + body[split:]
with open(output, "w") as result:
    result.write(text[:module.start()] + body + text[module.end():])
print(f"{port} of {module.group(1)} inverted, its net renamed to {original} ({renamed} references)")

"""Writes a stricter copy of the kit's antenna deck at build time.

The kit's deck excuses a gate whose net reaches a diode through any metal, so
a net that a partition's pin joins only on a higher layer passes. The copy
drops that excuse and lets a diode count only in the ratio of the layers
that reach it. The kit's deck is read where it lies and never copied into
the project.

Usage: python3 strict_antenna_deck.py KIT_DECK_DIR OUT
"""
import sys

deck_dir, out = sys.argv[1:3]
with open(f"{deck_dir}/antenna.drc") as handle:
    text = handle.read()

edits = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
for old, new in edits:
    if old not in text:
        sys.exit(f"strict_antenna_deck.py: '{old}' is not in the kit's deck")
    text = text.replace(old, new)

lines = []
replaced = False
for line in text.split("\n"):
    if line.strip().startswith("script_dir ="):
        line = f"script_dir = '{deck_dir}'"
        replaced = True
    lines.append(line)
if not replaced:
    sys.exit("strict_antenna_deck.py: the kit's deck sets no script_dir")

with open(out, "w") as handle:
    handle.write("\n".join(lines))

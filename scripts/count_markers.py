"""Counts the markers of a KLayout report database and checks the count.

Usage: python3 count_markers.py REPORT (zero|some) NAME
'zero' passes on no marker, 'some' on at least one. A missing or unreadable
report fails.
"""
import sys
import xml.etree.ElementTree as ElementTree

report, expect, name = sys.argv[1:4]
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"ANTENNA STRICT FAIL: {name}: no readable report ({error})")
    sys.exit(1)
items = root.find("items")
if items is None:
    print(f"ANTENNA STRICT FAIL: {name}: the report has no item list")
    sys.exit(1)
markers = {}
for item in items.findall("item"):
    category = (item.findtext("category") or "?").strip("'")
    markers[category] = markers.get(category, 0) + 1
count = sum(markers.values())
detail = ", ".join(f"{category} {number}" for category, number in sorted(markers.items()))
print(f"{name}: {count} markers" + (f" ({detail})" if detail else ""))
if (expect == "zero") != (count == 0):
    print(f"ANTENNA STRICT FAIL: {name}: expected {expect}")
    sys.exit(1)

"""Summary of a strict antenna run's report database (KLayout .lyrdb).

Prints the items of each rule category and fails when any rule has an item,
when the report is missing or unreadable, or when it lacks the cumulative
metal rules (Ant.b) of Metal1 to Metal5, which shows that the deck did not run
as expected.

Usage: python antenna_report.py REPORT.lyrdb [LABEL]
"""
import sys
import xml.etree.ElementTree as ElementTree

label = sys.argv[2] if len(sys.argv) > 2 else "antenna-strict"
try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"{label}: FAIL report {sys.argv[1]} unreadable: {error}")
    sys.exit(1)

categories = [element.findtext("name") for element in root.findall("./categories/category")]
counts = {name: 0 for name in categories}
items = []
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    values = [value.text for value in item.iter("value")]
    items.append((category, item.findtext("cell"), values[:1]))

needed = [f"Ant.b_Metal{layer}" for layer in range(1, 6)]
missing = [name for name in needed if name not in counts]
if missing:
    print(f"{label}: FAIL report lacks the rules {', '.join(missing)}")
    sys.exit(1)
for name in categories:
    print(f"{label}: {name}: {counts[name]} items")
for category, cell, values in items[:40]:
    print(f"{label}: item {category} in {cell}: {' '.join(str(value) for value in values)}")
total = sum(counts.values())
if total:
    print(f"{label}: FAIL {total} items")
    sys.exit(1)
print(f"{label}: PASS, no item in {len(categories)} rules")

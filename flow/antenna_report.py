"""Summary of a strict antenna run's report database (KLayout .lyrdb).

Prints the items of each rule category with the cumulative ratio that put
them there. An item of a cumulative metal or via rule (Ant.b, Ant.d) whose
ratio is at most the stand bar (220 unless given) is listed as standing over
the limit of 200; any other item fails the run, and so does an item whose
ratio cannot be read. The run also fails when the report is missing or
unreadable, or when it lacks the cumulative metal rules of Metal1 to Metal5,
which shows that the deck did not run as expected.

Usage: python antenna_report.py REPORT.lyrdb [LABEL [STAND]]
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

label = sys.argv[2] if len(sys.argv) > 2 else "antenna-strict"
stand = float(sys.argv[3]) if len(sys.argv) > 3 else 220.0
try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"{label}: FAIL report {sys.argv[1]} unreadable: {error}")
    sys.exit(1)

# Cumulative ratio property of each rule, by the level in its name
METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_SUMS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def ratio_of(category, values):
    """The cumulative ratio behind an Ant.b or Ant.d item, or None."""
    rule, _, level = category.partition("_")
    names = METAL_SUMS if rule == "Ant.b" else VIA_SUMS if rule == "Ant.d" else {}
    name = names.get(level)
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value or "")
        if name and match and match.group(1) == name:
            return float(match.group(2))
    return None


categories = [element.findtext("name") for element in root.findall("./categories/category")]
counts = {name: 0 for name in categories}
standing = []
failing = []
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    values = [value.text for value in item.iter("value")]
    ratio = ratio_of(category, values[1:])
    entry = (category, values[0] if values else "", ratio)
    if ratio is not None and ratio <= stand:
        standing.append(entry)
    else:
        failing.append(entry)

needed = [f"Ant.b_Metal{layer}" for layer in range(1, 6)]
missing = [name for name in needed if name not in counts]
if missing:
    print(f"{label}: FAIL report lacks the rules {', '.join(missing)}")
    sys.exit(1)
for name in categories:
    print(f"{label}: {name}: {counts[name]} items")
for category, shape, ratio in standing:
    print(f"{label}: stands {category} ratio {ratio:.1f} at {shape}")
for category, shape, ratio in failing[:40]:
    text = "unread" if ratio is None else f"{ratio:.1f}"
    print(f"{label}: fails {category} ratio {text} at {shape}")
gates = len({shape for _, shape, _ in standing})
if failing:
    print(f"{label}: FAIL {len(failing)} items over {stand:g} or of other rules; "
          f"{len(standing)} items on {gates} gate shapes stand between 200 and {stand:g}")
    sys.exit(1)
print(f"{label}: PASS, no item over {stand:g} in {len(categories)} rules; "
      f"{len(standing)} items on {gates} gate shapes stand between 200 and {stand:g}")

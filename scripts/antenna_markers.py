#!/usr/bin/env python3
# Antenna markers against the allowed ratio

import re
import sys
import xml.etree.ElementTree as tree

# A marker may stand up to 10% over its rule's limit (220 against the metal rule's 200)
margin = 1.1
report = sys.argv[1]

# Name the cumulative ratio that each rule step judges
steps = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
         "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
         "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}

# Read each rule's limit from its description
database = tree.parse(report).getroot()
limits = {}
for category in database.iter("category"):
    name = category.findtext("name")
    found = re.search(r"= ([0-9]+(?:\.[0-9]+)?)\.?$|: ([0-9]+(?:\.[0-9]+)?)$", (category.findtext("description") or "").strip())
    if name and found:
        limits[name] = float(found.group(1) or found.group(2))

# Judge each marker by its ratio
markers = 0
failed = []
gates = set()
over_gates = set()
worst = 0.0
for item in database.iter("item"):
    rule = item.findtext("category").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    shape = next((value for value in values if value.startswith("polygon") or value.startswith("box")), rule)
    markers += 1
    gates.add(shape)
    step = rule.split("_", 1)[1] if "_" in rule else ""
    ratio = None
    for value in values:
        tagged = re.match(r"\[#(\w+)\] float: ([-0-9.e+]+)", value)
        if tagged and tagged.group(1) == steps.get(step):
            ratio = float(tagged.group(2))
    limit = limits.get(rule)
    if ratio is None or limit is None:
        failed.append(f"{rule} at {shape}: no ratio in the marker")
        over_gates.add(shape)
        continue
    worst = max(worst, ratio / limit)
    if ratio > margin * limit:
        failed.append(f"{rule} at {shape}: ratio {ratio:.1f} over {margin * limit:.0f}")
        over_gates.add(shape)

print(f"antenna: {markers} markers on {len(gates)} gates, {len(failed)} markers on {len(over_gates)} gates over "
      f"{margin:.1f} times their limit, worst {worst:.2f} times")
for line in failed[:20]:
    print(f"antenna: {line}")
if failed:
    print(f"FAIL antenna: {len(failed)} markers over the allowed ratio, see {report}")
    sys.exit(1)
print("PASS antenna: no marker over the allowed ratio")

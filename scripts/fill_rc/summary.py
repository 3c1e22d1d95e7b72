#!/usr/bin/env python3
# Helmsman slack with and without the metal fill

import os
import sys

folder, target = sys.argv[1:3]
variants = ("nofill", "fill")
corners = ("slow", "fast")
modes = ("func", "shift", "bist", "capture")


def fail(text):
    print("FAIL fill_rc: " + text)
    sys.exit(1)


# Total capacitance and nets of each extraction
totals = {}
for variant in variants:
    path = os.path.join(folder, variant, "helmsman_chip.spef")
    if not os.path.isfile(path):
        fail("no parasitics " + path)
    capacitance = 0.0
    nets = 0
    unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:3]
            elif line.startswith("*D_NET"):
                capacitance += float(line.split()[2])
                nets += 1
    if unit != ["1", "PF"] or nets == 0:
        fail("%s: capacitance unit %s, %d nets" % (path, unit, nets))
    totals[variant] = (capacitance, nets)
if totals["nofill"][1] != totals["fill"][1]:
    fail("the extractions hold %d and %d nets" % (totals["nofill"][1], totals["fill"][1]))

# Worst setup and hold slack of every run
slack = {}
for variant in variants:
    for corner in corners:
        for mode in modes:
            path = os.path.join(folder, "timing", "%s_%s_%s.log" % (variant, corner, mode))
            if not os.path.isfile(path):
                fail("no timing run " + path)
            found = {}
            for line in open(path):
                words = line.split()
                if len(words) == 6 and words[0] == "fill_rc:" and words[1] == mode and words[2] == corner:
                    found[words[3]] = (float(words[4]), words[5])
            if set(found) != {"setup", "hold"}:
                fail("%s gives %s, not setup and hold" % (path, sorted(found)))
            slack[variant, corner, mode] = found

lines = [
    "# Slack with the metal fill in the parasitics, written by scripts/fill_rc/summary.py",
    "# The fill is extracted as grounded metal, which bounds the load of floating fill from above.",
    "Total capacitance at nominal: %.2f pF without fill, %.2f pF with it (%+.1f%%), %d nets"
    % (totals["nofill"][0], totals["fill"][0], 100.0 * (totals["fill"][0] / totals["nofill"][0] - 1.0), totals["nofill"][1]),
    "%-8s %-5s %-6s %10s %10s %8s  %s" % ("mode", "corner", "check", "no fill", "fill", "change", "worst endpoint with fill"),
]
for corner in corners:
    for mode in modes:
        for check in ("setup", "hold"):
            before = slack["nofill", corner, mode][check][0]
            after, endpoint = slack["fill", corner, mode][check]
            lines.append("%-8s %-5s %-6s %10.4f %10.4f %+8.4f  %s" % (mode, corner, check, before, after, after - before, endpoint))
worst = min(slack["fill", corner, mode][check][0] for corner in corners for mode in modes for check in ("setup", "hold"))
lines.append("Worst slack with the fill: %.4f ns" % worst)
with open(target, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[2:]))
print("fill_rc: wrote " + target)

#!/usr/bin/env python3
# Helmsman verdicts on the clock, hold, correlation and fill reports

import os
import re
import sys

# Limits of release 2.0's added targets, in ns but for the cell count
HOLD_CELLS_MAX = 2000
INSERTION_FROM_ROOT_MAX = 3.0
INSERTION_FROM_PAD_MAX = 5.5
CORE_SKEW_MAX = 0.275
CORRELATION_SETUP_MAX = 0.02
CORRELATION_HOLD_MAX = 0.01
FILL_SLACK_MIN = 0.0

# The clock targets hold at the slow corner in these modes
CLOCK_CORNER = "slow"
CLOCK_MODES = ("func", "shift", "capture")

NUMBER = r"([-+]?[0-9]+(?:\.[0-9]+)?)"
results = {"PASS": 0, "FAIL": 0}


def verdict(ok, name, text):
    word = "PASS" if ok else "FAIL"
    results[word] += 1
    print("%s %s: %s" % (word, name, text))


def read_lines(path, name):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        verdict(False, name, "no report " + path)
        return None
    with open(path) as report:
        return report.read().splitlines()


def find_one(lines, pattern, path, name, what):
    found = [match for match in (re.match(pattern, line) for line in lines) if match]
    if len(found) != 1:
        verdict(False, name, "%d %s lines in %s, expected one" % (len(found), what, path))
        return None
    return found[0]


# Hold cells: the total of the hold-class report
def check_hold(paths):
    if len(paths) != 1:
        verdict(False, "hold_cells", "give one hold-class report, not %d" % len(paths))
        return
    path = paths[0]
    lines = read_lines(path, "hold_cells")
    if lines is None:
        return
    total = find_one(lines, r"^hold_classes: total\s+([0-9]+)\s", path, "hold_cells", "total")
    if total:
        count = int(total.group(1))
        verdict(count <= HOLD_CELLS_MAX, "hold_cells", "%d hold cells in the layout, at most %d" % (count, HOLD_CELLS_MAX))


# Clock targets: insertion from the core root and from the pad, and the core registers' skew
def check_clock(paths):
    seen = set()
    for path in paths:
        lines = read_lines(path, "clock_report")
        if lines is None:
            continue
        head = find_one(lines, r"^clock_targets: layout \S+, mode (\S+), (\S+) corner$", path, "clock_report", "layout")
        patterns = {
            "root": r"^clock_targets: core insertion from root [0-9]+ pins mean %s min %s max %s ns$" % (NUMBER, NUMBER, NUMBER),
            "pad": r"^clock_targets: core insertion from port [0-9]+ pins mean %s min %s max %s ns$" % (NUMBER, NUMBER, NUMBER),
            "skew": r"^clock_targets: core skew ([0-9]+) registers %s ns$" % NUMBER,
        }
        figures = {kind: find_one(lines, pattern, path, "clock_report", "core " + kind) for kind, pattern in patterns.items()}
        if head is None or None in figures.values():
            continue
        mode, corner = head.groups()
        if corner != CLOCK_CORNER or mode not in CLOCK_MODES:
            print("check_targets: %s %s in %s has no clock target" % (mode, corner, path))
            continue
        if (mode, corner) in seen:
            verdict(False, "clock_report", "%s %s given twice" % (mode, corner))
            continue
        seen.add((mode, corner))
        root = float(figures["root"].group(3))
        pad = float(figures["pad"].group(3))
        registers, skew = int(figures["skew"].group(1)), float(figures["skew"].group(2))
        where = "%s %s" % (corner, mode)
        verdict(root <= INSERTION_FROM_ROOT_MAX, "clock_insertion_root " + where,
                "%.3f ns from the core root to the latest clock pin, at most %.3f ns" % (root, INSERTION_FROM_ROOT_MAX))
        verdict(pad <= INSERTION_FROM_PAD_MAX, "clock_insertion_pad " + where,
                "%.3f ns from the clk_core pad to the latest clock pin, at most %.3f ns" % (pad, INSERTION_FROM_PAD_MAX))
        verdict(skew <= CORE_SKEW_MAX, "clock_skew " + where,
                "%.3f ns over %d core registers, at most %.3f ns" % (skew, registers, CORE_SKEW_MAX))
    for mode in CLOCK_MODES:
        if (mode, CLOCK_CORNER) not in seen:
            verdict(False, "clock_report", "no %s report at the %s corner among %d reports" % (mode, CLOCK_CORNER, len(paths)))


# Correlation: the largest difference of the flow's slack from sign-off's on the worst paths
def check_correlation(paths):
    if not paths:
        verdict(False, "correlation", "no report given")
    pattern = (r"^correlation: (\S+) (\S+) setup worst_diff=%s mean_diff=%s bias=%s hold worst_diff=%s mean_diff=%s bias=%s$"
               % ((NUMBER,) * 6))
    for path in paths:
        lines = read_lines(path, "correlation")
        if lines is None:
            continue
        summary = find_one(lines, pattern, path, "correlation", "summary")
        if summary is None:
            continue
        mode, corner = summary.group(1), summary.group(2)
        for check, value, limit in (("setup", summary.group(3), CORRELATION_SETUP_MAX), ("hold", summary.group(6), CORRELATION_HOLD_MAX)):
            difference = abs(float(value))
            verdict(difference <= limit, "correlation %s %s %s" % (mode, corner, check),
                    "%.4f ns between the flow's and sign-off's slack on the worst paths, within %.3f ns" % (difference, limit))


# Fill: the worst slack of every mode, corner and check with the fill in the parasitics
def check_fill(paths):
    if len(paths) != 1:
        verdict(False, "fill_slack", "give one fill summary, not %d" % len(paths))
        return
    path = paths[0]
    lines = read_lines(path, "fill_slack")
    if lines is None:
        return
    pattern = r"^(\S+)\s+(slow|fast)\s+(setup|hold)\s+%s\s+%s\s+%s\s+(\S+)$" % (NUMBER, NUMBER, NUMBER)
    rows = {}
    for line in lines:
        match = re.match(pattern, line)
        if match:
            mode, corner, check = match.group(1, 2, 3)
            if (mode, corner, check) in rows:
                verdict(False, "fill_slack", "%s %s %s given twice in %s" % (mode, corner, check, path))
                return
            rows[mode, corner, check] = (float(match.group(5)), match.group(7))
    runs = {(mode, corner) for mode, corner, check in rows}
    missing = ["%s %s %s" % (mode, corner, check) for mode, corner in sorted(runs) for check in ("setup", "hold")
               if (mode, corner, check) not in rows]
    if not rows or missing:
        verdict(False, "fill_slack", "%s lacks %s" % (path, ", ".join(missing) if missing else "every slack row"))
        return
    for key in sorted(rows):
        slack, endpoint = rows[key]
        if slack < FILL_SLACK_MIN:
            verdict(False, "fill_slack %s %s %s" % key, "%+.4f ns at %s with the fill, at least %+.3f ns" % (slack, endpoint, FILL_SLACK_MIN))
    worst = min(rows, key=lambda key: rows[key][0])
    verdict(rows[worst][0] >= FILL_SLACK_MIN, "fill_slack",
            "worst %+.4f ns (%s) over %d modes and corners with the fill, at least %+.3f ns"
            % (rows[worst][0], " ".join(worst), len(runs), FILL_SLACK_MIN))


checks = {"hold": check_hold, "clock": check_clock, "correlation": check_correlation, "fill": check_fill}
if len(sys.argv) < 2 or sys.argv[1] not in checks:
    print("FAIL check_targets: give one of %s and the reports" % ", ".join(sorted(checks)))
    sys.exit(2)
checks[sys.argv[1]](sys.argv[2:])
print("check_targets: %s, %d passed, %d failed" % (sys.argv[1], results["PASS"], results["FAIL"]))
sys.exit(1 if results["FAIL"] or not results["PASS"] else 0)

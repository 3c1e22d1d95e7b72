#!/usr/bin/env python3
"""Bench regression table"""

import argparse
import os
import re
import sys


def read_listed(path, release):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"(\S+)\s+(\S+)\s+(\d+)\s+(\S.*)", text)
            if not match:
                sys.exit(f"regression: {path} line {number} is not 'release test seed cause': {text}")
            if match.group(1) == release:
                listed[(match.group(2), int(match.group(3)))] = match.group(4)
    return listed


def judge(out, name):
    # Same rule as the sign-off bench check: exit status 0 and BENCH PASS as the last line
    log_path = os.path.join(out, name + ".log")
    rc_path = os.path.join(out, name + ".rc")
    if not os.path.exists(rc_path) or not os.path.exists(log_path):
        return False, "no exit status or log"
    status = open(rc_path).read().strip()
    lines = open(log_path, errors="replace").read().splitlines()
    failed = [line.strip() for line in lines if "check failed" in line or "ERROR" in line or "BENCH FAIL" in line]
    if status == "0" and lines and lines[-1].strip() == "BENCH PASS" and not failed:
        return True, ""
    reason = failed[0] if failed else f"exit status {status}, last line {lines[-1].strip() if lines else 'none'}"
    return False, reason


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--listed", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--seeds", nargs=2, type=int, required=True)
    parser.add_argument("--tests", nargs="+", required=True)
    args = parser.parse_args()

    listed = read_listed(args.listed, args.release)
    seeds = list(range(args.seeds[0], args.seeds[1] + 1))

    # Judge each run: '.' passed, 'L' failed as listed, 'F' failed unlisted, 'P' listed but passed
    cells = {}
    unlisted = []
    stale = []
    failures = []
    for test in args.tests:
        for seed in seeds:
            passed, reason = judge(args.out, f"test={test},seed={seed}")
            key = (test, seed)
            if passed and key in listed:
                cells[key] = "P"
                stale.append(key)
            elif passed:
                cells[key] = "."
            else:
                cells[key] = "L" if key in listed else "F"
                failures.append((test, seed, reason, listed.get(key)))
                if key not in listed:
                    unlisted.append(key)

    # Table by test and seed, then the failures with their causes
    width = max(len(test) for test in args.tests)
    print(f"regression: release {args.release}, '.' passed, 'L' failed as listed, 'F' failed, 'P' listed but passed")
    print(" " * width + " | " + " ".join(f"{seed:>2}" for seed in seeds) + " | passed failed")
    for test in args.tests:
        row = [cells[(test, seed)] for seed in seeds]
        passed = sum(1 for cell in row if cell in ".P")
        print(f"{test:<{width}} | " + " ".join(f"{cell:>2}" for cell in row) + f" | {passed:>6} {len(row) - passed:>6}")
    total = len(args.tests) * len(seeds)
    print(f"regression: {total - len(failures)} of {total} runs passed")
    for test, seed, reason, cause in failures:
        print(f"regression: {test} seed {seed} failed: {reason}" + (f" (listed: {cause})" if cause else ""))
    for test, seed in stale:
        print(f"regression: {test} seed {seed} passed but is listed in {args.listed}")

    if unlisted or stale:
        print(f"regression: FAIL, {len(unlisted)} unlisted failures, {len(stale)} listed runs that passed")
        return 1
    print("regression: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

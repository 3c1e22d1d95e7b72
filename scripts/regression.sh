#!/bin/bash
# Seeded bench regression
set -u -o pipefail
cd "$(dirname "$0")/.."

design=${DESIGN_JSON:-design.json}
release=${RELEASE:-1.0}
out=${REGRESSION_OUT:-build/regression/$release}
first=${SEED_FIRST:-1}
last=${SEED_LAST:-20}
jobs=${REGRESSION_JOBS:-8}
listed=${BENCH_LISTED:-tb/failing_runs}
run=${REGRESSION_RUN:-}
test -n "$run" || { echo "regression: REGRESSION_RUN names no bench command"; exit 1; }
test -f "$design" || { echo "regression: no design description $design"; exit 1; }
test -f "$listed" || { echo "regression: no list of failing runs $listed"; exit 1; }

# Take the test names from the design description's runs
mapfile -t tests < <(python3 -c '
import json, re, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    match = re.search(r"\+test=(\S+)", plusargs)
    if not match:
        sys.exit("regression: run without a test name: " + plusargs)
    print(match.group(1))' "$design") || exit 1
test ${#tests[@]} -gt 0 || { echo "regression: $design names no test"; exit 1; }

# Run every test with every seed, and show each run as it starts
runs=()
for seed in $(seq "$first" "$last"); do
  for name in "${tests[@]}"; do
    runs+=("+test=$name +seed=$seed")
  done
done
echo "regression: release $release, ${#tests[@]} tests, seeds $first to $last, ${#runs[@]} runs on $jobs jobs, logs in $out"
rm -rf "$out"
start=$(date +%s)
mkdir -p "$(dirname "$out")"
# shellcheck disable=SC2086
env DESIGN_JSON="$design" BENCH_OUT="$out" JOBS="$jobs" $run "${runs[@]}" 2>&1 | tee "$out.log" | grep --line-buffered "started"
echo "regression: runs ended after $(( $(date +%s) - start )) s, bench command log in $out.log"

# Judge every run and print the table
python3 scripts/regression_table.py --out "$out" --listed "$listed" --release "$release" \
  --seeds "$first" "$last" --tests "${tests[@]}"

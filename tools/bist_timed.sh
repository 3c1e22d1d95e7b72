#!/bin/bash
# Timed BIST run on the routed netlist
set -u -o pipefail
cd "$(dirname "$0")/.."

netlist=${1:?give the netlist, the SDF and the output folder}
sdf=${2:?give the SDF}
out=${3:?give the output folder}
threads=${BIST_THREADS:-2}
seed=${SEED:-1}
mkdir -p "$out"
rm -f "$out/bist.log" "$out/timing_checks.txt" "$out/result.txt"

command -v poppy > /dev/null || { echo "FAIL bist_timed: poppy not found"; exit 1; }
test -n "${PDK_ROOT:-}" || { echo "FAIL bist_timed: PDK_ROOT is not set"; exit 1; }
for file in "$netlist" "$sdf"; do
  test -s "$file" || { echo "FAIL bist_timed: no $file"; exit 1; }
done

# Take the bench and the core clock period from the design description
design=${DESIGN_JSON:-design.json}
mapfile -t bench_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
test ${#bench_files[@]} -gt 0 && test -n "$top" && test -n "$period" || { echo "FAIL bist_timed: $design unread"; exit 1; }

# Write the file list: the package, the kit's models with their specify blocks, the netlist, the bench
# FUNCTIONAL stays undefined, because it takes the specify blocks out of the SRAM models.
{
  echo rtl/helmsman_pkg.sv
  scripts/kit_models.sh
  echo tests/bondpad_model.v
  echo "$netlist"
  printf '%s\n' "${bench_files[@]}"
} > "$out/files.f"

# Run the BIST test with the slow-corner delays on the chip instance
# Negative limits act through the cells' delayed nets. Notifiers stay at rest, so a violation is counted in the
# report and the bench judges the function.
echo "bist_timed: $netlist with $sdf, core period $period ns, seed $seed, $threads threads"
start=$(date +%s)
poppy sim -f "$out/files.f" --top "$top" --timescale 1ns/1ps --seed "$seed" --threads "$threads" \
  -sdf "max:$top.dut=$sdf" -neg_tchk -tchk_report "$out/timing_checks.txt" \
  +test=bist "+period_ns=$period" > "$out/bist.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Show the annotation, the bench's progress and the timing checks
grep -E "^\[sdf\]|^\[tchk\]|bist:|^bench:|check failed|BENCH" "$out/bist.log"

# Count the violations by register, with bit indices folded
tail -n +2 "$out/timing_checks.txt" 2> /dev/null | cut -f2,4 | sed -E -e 's/\[[0-9]+\]/[*]/g' -e "s/^$top\.dut\.//" | \
  sort | uniq -c | sort -rn | head -8 | sed 's/^/bist_timed: violations /'
violations=$(sed -n 's/^\[tchk\] .*: \([0-9]*\) violation.*/\1/p' "$out/bist.log")
verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$out/bist.log" | tail -1)
echo "exit $status, $seconds s, ${verdict:-no verdict}, ${violations:-unknown} timing check violations" > "$out/result.txt"
echo "bist_timed: $(cat "$out/result.txt")"

# Refuse a run whose SDF missed cells, paths or checks, which would leave them untimed
sdf_line=$(grep "^\[sdf\]" "$out/bist.log")
for part in "cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)" "IOPATH ([0-9]+) \(\1 applied\)" \
            "TIMINGCHECK ([0-9]+) \(\1 applied\)" "parse errors 0;"; do
  if ! echo "$sdf_line" | grep -qE "$part"; then
    echo "FAIL bist_timed: the SDF was not applied in full, see $out/bist.log"
    exit 1
  fi
done

if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  echo "FAIL bist_timed: see $out/bist.log"
  exit 1
fi
echo "bist_timed: passed"

#!/bin/bash
# Top-level bench in the four-state simulator, or in Verilator
set -u -o pipefail
cd "$(dirname "$0")/.."

simulator=${BENCH_SIMULATOR:-poppy}
out=${BENCH_OUT:-build/sim}
seed=${SEED:-1}
jobs=${JOBS:-8}
design=${DESIGN_JSON:-design.json}
mkdir -p "$out"

case "$simulator" in
  poppy | verilator) ;;
  *) echo "bench_sim: unknown simulator $simulator"; exit 1 ;;
esac
command -v "$simulator" > /dev/null || { echo "bench_sim: $simulator not found"; exit 1; }
test -n "${PDK_ROOT:-}" || { echo "bench_sim: PDK_ROOT is not set"; exit 1; }

# Collect the sources, the runs, the bench files and the clock period from the design description
test -f "$design" || { echo "bench_sim: no design description $design"; exit 1; }
mapfile -t rtl_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
mapfile -t bench_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
test ${#rtl_files[@]} -gt 0 || { echo "bench_sim: $design lists no source"; exit 1; }

# Take the runs from the arguments instead, one quoted string of plusargs a run ("+test=resets +seed=2")
if [ $# -gt 0 ]; then
  runs=("$@")
fi
test ${#runs[@]} -gt 0 || { echo "bench_sim: no runs"; exit 1; }

# Write the file list: RTL, the kit's memory, pad and cell models, then the bench
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
{
  printf '%s\n' "${rtl_files[@]}"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  printf '%s\n' "${bench_files[@]}"
} > "$out/files.f"

# Build the two-state bench once, on four jobs whatever the machine. The kit's input pads drive
# the chip's input ports through inout pins, which Verilator takes for assignments to inputs.
if [ "$simulator" = verilator ]; then
  echo "bench_sim: building the bench in Verilator, log in $out/build.log"
  start=$(date +%s)
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module "$top" --Mdir "$out/obj" -o bench -f "$out/files.f" > "$out/build.log" 2>&1 ||
    { tail -20 "$out/build.log"; echo "bench_sim: the bench does not build"; exit 1; }
  echo "bench_sim: built in $(( $(date +%s) - start )) s"
fi

# Start one run in the background; its name follows the plusargs
start_run() {
  local plusargs=$1
  local name
  local start
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  start=$(date +%s.%N)
  # Flush each line, so that the log of a long run shows its progress
  # shellcheck disable=SC2086
  if [ "$simulator" = verilator ]; then
    stdbuf -oL "$out/obj/bench" "+verilator+seed+$seed" $plusargs "+period_ns=$period" > "$out/$name.log" 2>&1
  else
    poppy sim -f "$out/files.f" -DFUNCTIONAL -nospecify --timescale 1ns/1ps --top "$top" --seed "$seed" \
      $plusargs "+period_ns=$period" > "$out/$name.log" 2>&1
  fi
  echo $? > "$out/$name.rc"
  echo "$start $(date +%s.%N)" | awk '{ printf "%.1f\n", $2 - $1 }' > "$out/$name.seconds"
}

echo "bench_sim: ${#runs[@]} runs in $simulator, seed $seed, period $period ns"
rm -f "$out"/*.rc "$out"/*.seconds
for plusargs in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "bench_sim: started $plusargs, log in $out/$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g').log"
  start_run "$plusargs" &
done
wait

# Judge each run by its exit code and last line, as the sign-off bench check does
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  rc=$(cat "$out/$name.rc" 2> /dev/null || echo missing)
  seconds=$(cat "$out/$name.seconds" 2> /dev/null || echo "?")
  # Verilator closes its log with a report whose lines start with a dash
  last=$(grep -v '^- \|^$' "$out/$name.log" 2> /dev/null | tail -1)
  if [ "$simulator" = poppy ]; then
    last=$(tail -1 "$out/$name.log" 2> /dev/null)
  fi
  if [ "$rc" = 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "bench_sim: PASS $name ($seconds s)"
  else
    echo "bench_sim: FAIL $name (exit $rc, last line: $last, $seconds s)"
    grep -E "ERROR|check failed|BENCH FAIL" "$out/$name.log" | head -5
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "bench_sim: $failed of ${#runs[@]} runs failed, logs in $out"
  exit 1
fi
echo "bench_sim: all ${#runs[@]} runs passed"

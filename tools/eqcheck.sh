#!/usr/bin/env bash
# Equivalence of a laid-out netlist with the RTL
set -euo pipefail

# Take the flow's build folder, the file list, the netlist (the placed one unless named) and the work folder's name
build=$1
file_list=${2:-rtl/files.f}
netlist=${3:-$build/place/helmsman_chip.v}
work_name=${4:-equivalence}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
[[ -f $netlist ]] || { echo "eqcheck: no netlist $netlist" >&2; exit 1; }
# eqcheck refuses paths through links, so work in the real folder
work=$(mkdir -p "$build/$work_name" && cd "$build/$work_name" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"
echo "eqcheck: $netlist against the RTL, working in $work"

libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib")
for macro in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# Reference from the RTL, without the scan outputs, which carry only the chains while scan_en is held at 0
sources=()
while read -r line; do
    line=${line%%#*}
    line=$(echo "$line" | xargs)
    [[ -z $line || $line == //* ]] && continue
    [[ -e $line ]] || line=rtl/$line
    sources+=("$line")
done < "$file_list"
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
echo "eqcheck: reference from ${#sources[@]} sources"
gatesyn ref --top helmsman_chip "${lib_words[@]}" --all-boxes --remove-port scan_out --threads "$FLOW_THREADS" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}"

# Pads as wires in both designs, without the scan output pads
perl tools/eqcheck_pads.pl "$work/in/ref.v" > "$work/in/ref_wires.v"
mv "$work/in/ref_wires.v" "$work/in/ref.v"

# Netlist, with the scan outputs turned into inner wires
perl -0pe '
    s/(module\s+helmsman_chip\s*\([^;]*?)\s*,\s*scan_out\s*\)/$1)/s;
    s/(module\s+helmsman_chip\s*\()\s*scan_out\s*,/$1/s;
    s/^(\s*)output(\s+(\[\d+:\d+\]\s*)?)scan_out\s*;/$1wire$2scan_out;/m;
' "$netlist" | perl tools/eqcheck_pads.pl > "$work/in/net.v"
if grep -Eq '^\s*output.*\bscan_out\b' "$work/in/net.v"; then
    echo "eqcheck: scan_out is still an output of the netlist" >&2
    exit 1
fi
cp -r "$build/synth/stages" "$work/in/stages"

# Job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'helmsman_chip'
verilog_design2_top: 'helmsman_chip'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'adc_clk', 'spi_sclk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $FLOW_THREADS
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    echo "golden_x: dont_care" >> "$work/job.yaml"
    sed -i '/^golden_x: free$/d' "$work/job.yaml"
    echo "eqcheck: the reference leaves values open, so its x may take any value"
fi

cd "$work"
echo "eqcheck: running"
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "eqcheck: exit $status (0 is equivalent)"
exit $status

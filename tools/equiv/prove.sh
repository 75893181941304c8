#!/usr/bin/env bash
# usage: prove.sh LEVEL NETLIST STAGES FOLDER [FILE_LIST]
set -euo pipefail

level=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
file_list=${5:-rtl/files.f}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-3600}
reset_cycles=${EQUIV_RESET_CYCLES:-16}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# eqcheck refuses a path through a link and inputs in its own folder
mkdir -p "$4"
folder=$(realpath "$4")
rm -rf "$folder/in"
mkdir -p "$folder/in"

# libraries in the order of synthesis, memories last
libs=()
lib_args=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*)")
  done
done
for macro in fakeram_256x128 fakeram7_64x256 fakeram_256x64; do
  libs+=("$lib_dir/$macro.lib")
done
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

boxes=()
if [ "$level" = kelson_dcc ]; then
  boxes=(--blackbox dcc_slice --blackbox dcc_writeback)
fi

# A stitched netlist drives scan_out from the chains, which the RTL ties low.
# Both sides then lose scan_out, and scan_en is held low.
scan=0
if grep -q 'SDFH' "$netlist"; then
  scan=1
fi

# Cells without pins (taps, fill) have no function and no Liberty view.
python3 - "$netlist" "$folder/in/net.v" $scan <<'PYTHON'
import re
import sys

source, target, scan = sys.argv[1], sys.argv[2], sys.argv[3] == "1"
text = open(source).read()
text = re.sub(r"\n[ \t]*[A-Za-z_]\w*[ \t]+\\?\S+[ \t]*\([ \t]*\);", "", text)
if scan:
    opening = text.index("(", text.index("module "))
    header_end = text.index(");", opening)
    header = text[:header_end]
    ports = [port.strip() for port in header[opening + 1:].split(",")]
    ports = [port for port in ports if port != "scan_out"]
    text = header[:opening + 1] + ",\n    ".join(ports) + text[header_end:]
    text = re.sub(r"(?m)^(\s*)output(\s.*?)\bscan_out;", r"\1wire\2scan_out;", text)
open(target, "w").write(text)
PYTHON
cp -r "$stages" "$folder/in/stages"

remove=()
if [ $scan = 1 ]; then
  remove=(--remove-port scan_out)
fi
gatesyn ref --top "$level" "${lib_args[@]}" "${boxes[@]}" "${remove[@]}" \
  -o "$folder/in/ref.v" --findings "$folder/in/findings.txt" $(cat "$file_list") > "$folder/ref.log" 2>&1 \
  || { tail -20 "$folder/ref.log"; exit 1; }

# An x that the RTL leaves open (a read past the end of an array, a case
# without default) is a value that synthesis may choose, so it is a don't-care.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$folder/in/findings.txt" > "$folder/open_values.txt"
fi

quoted=$(printf "'%s', " "${libs[@]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [${quoted%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: $reset_cycles"
  if [ $scan = 1 ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "hints: ['in/stages']"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
} > "$folder/job.yaml"

# only 0 is a pass: 2 is no answer, which can hide a real fault
cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log || tail -5 run.log
exit $status

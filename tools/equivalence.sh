#!/bin/bash
set -euo pipefail

netlist=$(realpath "$1")
work=$2
lanes=$3
project=$(pwd)
# reference RTL folder and the synthesis folder whose stages guide the proof
reference_dir=$(realpath "${4:-$project/rtl}")
synth_dir=$(realpath "${5:-$project/build/synth}")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
verilog_dir=$FLOW_HOME/platforms/asap7/verilog

# EQUIV_REFERENCE names a revision whose rtl/ is the reference, in place of the
# working tree. EQUIV_BUDGET is the proof's wall time in seconds.
reference=${EQUIV_REFERENCE:-}
budget=${EQUIV_BUDGET:-1200}

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in/stages" "$work/in/rtl"
cp -r "$synth_dir/stages" "$work/in/stages"

rtl_dir=$reference_dir
if [ -n "$reference" ]; then
  git -C "$project" archive "$reference" rtl | tar -x -C "$work/in"
  rtl_dir=$work/in/rtl
fi

libraries=()
for vt in LVT SLVT; do
  for file in "$lib_dir"/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${vt}_SS_nldm_2*.lib*; do
    libraries+=("$file")
  done
done
for macro in fakeram7_64x256 fakeram7_128x64 fakeram_256x64; do
  libraries+=("$lib_dir/$macro.lib")
done

# reference without the scan outputs, which the RTL ties low
lib_flags=()
for file in "${libraries[@]}"; do
  lib_flags+=(--lib "$file")
done
gatesyn ref --top invermere_me -G LANES="$lanes" "${lib_flags[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "$rtl_dir"/*.sv \
  "$verilog_dir/fakeram7_64x256.sv" "$verilog_dir/fakeram7_128x64.sv"

# netlist copy with the scan outputs turned into plain wires
python3 - "$netlist" > "$work/in/net.v" <<'DROP'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+invermere_me\s*\(", text)
ports, close, body = text[header.end():].partition(");")
ports = ",".join(name for name in ports.split(",") if name.strip() != "scan_out")
body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", lambda found: f"wire{found.group(1) or ''} scan_out;", body, count=1)
sys.stdout.write(text[:header.end()] + ports + close + body)
DROP

quoted() {
  local first=1
  printf '['
  for item in "$@"; do
    [ $first -eq 1 ] || printf ', '
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}

# x of the reference (reads past the end of an array) may take any value
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# A reference without clock gates holds each bank through its enable, which a
# gate of the netlist may stand for.
clock_gates=as_cells
if ! grep -q -E '^\s*ICG\w+\s' "$rtl_dir"/*.sv && grep -q -E '^\s*ICG\w+\s' "$work/in/net.v"; then
  clock_gates=as_enables
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'invermere_me'
verilog_design2_top: 'invermere_me'
liberty_files: $(quoted "${libraries[@]}")
mode: replace
reset: {rst_n: 0, rst_ring_n: 0, trst_n: 0}
reset_cycles: 16
unset_registers: chosen_after_reset
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'clk_ring', 'tck']
control_rule: off
clock_gates: $clock_gates
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml

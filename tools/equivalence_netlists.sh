#!/bin/bash
set -euo pipefail

# A flow netlist against a reference netlist of the same block, both with
# the scan outputs turned into plain wires. A metal-only revision keeps its
# start's gates, so stages of a new synthesis do not guide its proof: the
# revision's synthesized netlist is proved against the RTL by equivalence.sh
# and the final netlist against that synthesized netlist here.
netlist=$(realpath "$1")
reference=$(realpath "$2")
work=$3
budget=${EQUIV_BUDGET:-1200}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$work/in"
work=$(realpath "$work")

libraries=()
for vt in LVT SLVT; do
  for file in "$lib_dir"/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${vt}_SS_nldm_2*.lib*; do
    libraries+=("$file")
  done
done
for macro in fakeram7_64x256 fakeram7_128x64 fakeram_256x64; do
  libraries+=("$lib_dir/$macro.lib")
done

without_scan_out() {
  python3 - "$1" <<'DROP'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+invermere_me\s*\(", text)
ports, close, body = text[header.end():].partition(");")
ports = ",".join(name for name in ports.split(",") if name.strip() != "scan_out")
body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", lambda found: f"wire{found.group(1) or ''} scan_out;", body, count=1)
sys.stdout.write(text[:header.end()] + ports + close + body)
DROP
}
without_scan_out "$reference" > "$work/in/gold.v"
without_scan_out "$netlist" > "$work/in/cand.v"
: > "$work/in/boxes.v"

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

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/gold.v', 'in/boxes.v']
  - ['in/cand.v', 'in/boxes.v']
verilog_design1_top: 'invermere_me'
verilog_design2_top: 'invermere_me'
liberty_files: $(quoted "${libraries[@]}")
mode: replace
reset: {rst_n: 0, rst_ring_n: 0, trst_n: 0}
reset_cycles: 16
unset_registers: chosen_after_reset
golden_x: free
coarse_cells: true
clock: ['clk', 'clk_ring', 'tck']
control_rule: off
clock_gates: as_cells
constants: {scan_en: 0}
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml

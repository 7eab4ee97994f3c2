#!/bin/bash
set -euo pipefail

reference=$1
work=$2
lanes=$3
project=$(pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# EQUIV_UNITS limits the proofs to the units named. EQUIV_OPEN_GATE names a
# clock gate instance whose enable is tied high in the unit netlists, as a
# known fault. EQUIV_BUDGET is each proof's wall time in seconds.
only_units=${EQUIV_UNITS:-}
open_gate=${EQUIV_OPEN_GATE:-}
budget=${EQUIV_BUDGET:-1200}

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/reference"
mkdir -p "$work/reference"
git -C "$project" archive "$reference" rtl | tar -x -C "$work/reference"

libraries=()
for vt in LVT SLVT; do
  for file in "$lib_dir"/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${vt}_SS_nldm_2*.lib*; do
    libraries+=("$file")
  done
done
lib_flags=()
for file in "${libraries[@]}"; do
  lib_flags+=(--lib "$file")
done
liberty_list=$(printf "'%s', " "${libraries[@]}")

# units whose text differs from the reference
# A module that the reference lacks, such as the clock gate wrapper, is read
# inside the units that instantiate it.
units=()
for file in "$project"/rtl/*.sv; do
  unit=$(basename "$file" .sv)
  [ -f "$work/reference/rtl/$unit.sv" ] || continue
  cmp -s "$file" "$work/reference/rtl/$unit.sv" && continue
  if [ -z "$only_units" ] || [[ " $only_units " == *" $unit "* ]]; then
    units+=("$unit")
  fi
done
if [ ${#units[@]} -eq 0 ]; then
  echo "no unit of rtl/ differs from $reference"
  exit 5
fi

# netlist copy for a golden without scan_en
# Box instances lose their scan_en pin, and a scan_en port that the golden
# lacks becomes a wire tied low, which the constant scan_en = 0 of the whole
# block gives each unit. A box with parameters is named by a hash of its
# ports, so it takes the golden's name for the same parameters.
strip_scan_enable() {
  python3 - "$@" <<'STRIP'
import re
import sys

rule, unit, own_boxes, golden_boxes = sys.argv[1:5]

def box_names(path):
    names = {}
    for found in re.finditer(r"^// (\S+): (.*)$", open(path).read(), re.M):
        names[found.group(2)] = found.group(1)
    return names

golden_names = box_names(golden_boxes)
renames = {name: golden_names[text] for text, name in box_names(own_boxes).items() if text in golden_names}

def strip_module(found):
    module = found.group(0)
    module = re.sub(r"\.scan_en\s*\([^)]*\)\s*,\s*", "", module)
    module = re.sub(r",\s*\.scan_en\s*\([^)]*\)", "", module)
    for own, golden in renames.items():
        module = re.sub(r"\b" + re.escape(own) + r"\b", golden, module)
    if found.group(1) == unit and rule == "keep_port":
        return module
    module = re.sub(r"^(module\s+\S+\s*\([^;]*?)\bscan_en\s*,\s*", r"\1", module, count=1)
    if found.group(1) != unit:
        return re.sub(r"\n\s*(input|wire)\s+scan_en\s*;", "", module)
    module = re.sub(r"\n\s*input\s+scan_en\s*;", "", module, count=1)
    if not re.search(r"\bwire\s+scan_en\s*;", module):
        module = module.replace(";", ";\n  wire scan_en;", 1)
    return re.sub(r"\bwire\s+scan_en\s*;", "wire scan_en;\n  assign scan_en = 1'b0;", module, count=1)

for path in sys.argv[5:]:
    text = open(path).read()
    text = re.sub(r"^module\s+\\?(\S+?)\s*\(.*?^endmodule", strip_module, text, flags=re.M | re.S)
    open(path, "w").write(text)
STRIP
}

tie_open() {
  python3 - "$1" "$open_gate" <<'OPEN'
import re
import sys

path, gate = sys.argv[1:]
text = open(path).read()
pattern = re.compile(r"(ICG\w+\s+\\?" + re.escape(gate) + r"\s*\([^;]*?)\.ENA\s*\([^)]*\)")
text, count = pattern.subn(lambda found: found.group(1) + ".ENA(1'b1)", text, count=1)
if count != 1:
    sys.exit(f"no clock gate {gate} in {path}")
open(path, "w").write(text)
OPEN
}

prove() {
  local folder=$1 clock_gates=$2 hints=$3 start status
  cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${liberty_list%, }]
mode: replace
reset: {$resets}
reset_cycles: 16
unset_registers: chosen_after_reset
golden_x: $(golden_x "$folder/in/findings.txt")
coarse_cells: true
clock: [$clocks]
control_rule: off
clock_gates: $clock_gates
$constants
$hints
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
  start=$(date +%s)
  status=0
  (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  printf '%-16s %-9s exit %d  %4d s  %s\n' "$unit" "$(basename "$folder")" $status $(( $(date +%s) - start )) \
    "$(grep -o 'Verdict: [A-Z-]*' "$folder/run.log" | tail -n 1)" | tee -a "$work/results.txt"
  return $status
}

# x of the golden (reads past the end of an array) may take any value
golden_x() {
  if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$1"; then
    echo dont_care
  else
    echo free
  fi
}

rm -f "$work/results.txt"
failed=0
for unit in "${units[@]}"; do
  source_file=$project/rtl/$unit.sv
  unit_dir=$work/$unit
  rm -rf "$unit_dir"
  mkdir -p "$unit_dir/release/in" "$unit_dir/self/in"

  # under the top, the units are compared at their pins
  boxes=()
  box_flags=()
  for file in "$work"/reference/rtl/*.sv; do
    child=$(basename "$file" .sv)
    if [ "$unit" = invermere_me ] && [ "$child" != "$unit" ] && grep -q -E "^\s*$child\b" "$source_file"; then
      boxes+=("$child")
      box_flags+=(--blackbox "$child")
    fi
  done
  parameters=()
  ref_parameters=()
  if grep -q -E 'parameter\s+int\s+LANES' "$source_file"; then
    parameters=(-parameter LANES="$lanes")
    ref_parameters=(-G LANES="$lanes")
  fi

  # clocks and resets from the unit's ports
  ports=$(grep -o -E '\binput\s+logic\s+\w+' "$source_file" | awk '{print $3}')
  clocks=$(printf '%s\n' $ports | grep -x -E 'clk|clk_ring|tck' | sed "s/.*/'&'/" | paste -s -d, -)
  resets=$(printf '%s\n' $ports | grep -x -E 'rst|rst_\w+|trst_n' | \
    awk '{printf "%s%s: %d", (NR > 1 ? ", " : ""), $1, ($1 ~ /_n$/ ? 0 : 1)}')
  if [ -z "$clocks" ] || [ -z "$resets" ]; then
    echo "$unit: no clock or reset port found"
    exit 5
  fi

  # the unit alone, synthesized as the block is
  cat > "$unit_dir/synth.tcl" <<TCL
set_thread_count 4
foreach file {${libraries[*]}} {
  read_liberty \$file
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DHL* DLL*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $unit ${parameters[*]} -boxes_by_parameters ${boxes[*]/#/-blackbox } {$(echo "$project"/rtl/*.sv)}
link_design $unit
synthesize -period 943 -stages $unit_dir/stages
write_netlist $unit_dir/net.v
TCL
  gatesyn "$unit_dir/synth.tcl" > "$unit_dir/synth.log" 2>&1 || { tail -n 20 "$unit_dir/synth.log"; exit 5; }
  if [ -n "$open_gate" ]; then
    tie_open "$unit_dir/net.v"
  fi

  # references of the unit's own text and of the reference's
  for side in self release; do
    sources=("$project"/rtl/*.sv)
    if [ $side = release ]; then
      sources=("$work"/reference/rtl/*.sv)
    fi
    gatesyn ref --top "$unit" "${ref_parameters[@]}" "${lib_flags[@]}" --boxes-by-parameters "${box_flags[@]}" \
      --findings "$unit_dir/$side/in/findings.txt" -o "$unit_dir/$side/in/ref.v" "${sources[@]}" \
      > "$unit_dir/$side/ref.log" 2>&1 || { tail -n 20 "$unit_dir/$side/ref.log"; exit 5; }
    cp "$unit_dir/net.v" "$unit_dir/$side/in/net.v"
  done

  # release proof: the unit netlist against the reference's unit
  # The stages lead from the unit's own text, not the reference's, and were
  # seen to keep the search from an answer, so this proof takes none.
  port_rule=drop_port
  constants=""
  if grep -q -E '\binput\s+logic\s+scan_en\b' "$work/reference/rtl/$unit.sv"; then
    port_rule=keep_port
    constants="constants: {scan_en: 0}"
  fi
  strip_scan_enable $port_rule "$unit" "$unit_dir/self/in/ref.v.boxes" "$unit_dir/release/in/ref.v.boxes" \
    "$unit_dir/release/in/net.v"
  prove "$unit_dir/release" as_enables "" || { status=$?; [ $failed -ne 0 ] || failed=$status; }

  # self proof: the same netlist against the unit's own text
  cp -r "$unit_dir/stages" "$unit_dir/self/in/stages"
  constants="constants: {scan_en: 0}"
  prove "$unit_dir/self" as_cells "hints: ['in/stages']" || { status=$?; [ $failed -ne 0 ] || failed=$status; }
done

exit $failed

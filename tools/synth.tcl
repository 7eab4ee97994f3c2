lassign $argv out_dir lanes sdc_file units rtl_dir
set project_dir [file dirname [file dirname [file normalize [info script]]]]
# the RTL folder defaults to the project's rtl/; a patched copy may be named
if {$rtl_dir eq ""} {
  set rtl_dir $project_dir/rtl
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

set_thread_count 4

# libraries
# Flops come from the LVT library alone. The first file sets the units (ps, fF),
# so the macros, in ns and pF, are read last.
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# cells
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come from the swap after
# the floorplan, so synthesis leaves all of them alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DHL* DLL*}

# registers
# Sign-off compares registers with the RTL by name, and cannot follow constant or
# equal registers that synthesis would remove or join.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top invermere_me -parameter LANES=$lanes [lsort [glob $rtl_dir/*.sv]]
read_rtl $lib_dir/../../verilog/fakeram7_64x256.sv \
         $lib_dir/../../verilog/fakeram7_128x64.sv \
         $lib_dir/../../verilog/fakeram_256x64.v
# A second build keeps each unit apart, only to count its cells.
if {$units eq "units"} {
  set_keep_hierarchy -all
}
link_design invermere_me
read_sdc -read_dir /opt/signoff $sdc_file

# reset bypass gates
# Each reset_sync's test-mode bypass is a library gate that must stay whole, so
# that case analysis on test mode blocks the reset pin at that gate.
set_dont_touch [get_cells *u_bypass]

# clock gates
# Every instantiated gate that clocks a register is kept as written. A gate whose
# registers are all unread goes with them, as those registers did before gating.
set clock_gates [get_cells -filter {ref_name =~ ICG*} *]

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
write_netlist $out_dir/invermere_me.v

# every gate left must drive registers
set kept_gates 0
set idle_gates {}
foreach gate [get_cells -filter {ref_name =~ ICG*} *] {
  incr kept_gates
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter {direction == output}]]
  if {![llength [get_pins -of_objects $net -filter {direction == input}]]} {
    lappend idle_gates [get_full_name $gate]
  }
}
set summary "$kept_gates clock gates of [llength $clock_gates] in the RTL, [llength $idle_gates] of them without a load"
set results [open $out_dir/results.txt a]
puts $results "clock gates: $summary"
close $results
puts "synth: $summary"
if {$kept_gates == 0 || [llength $idle_gates]} {
  error "synth: $summary"
}

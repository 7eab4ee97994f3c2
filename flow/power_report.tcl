source [file join [file dirname [info script]] settings.tcl]

set label [env_or POWER_LABEL busy]
set activity_file [env_or POWER_ACTIVITY $project_dir/build/power/$label.vcd]
set activity_scope [env_or POWER_SCOPE [dict get {busy busy_activity_tb/bench/dut idle idle_activity_tb/dut} $label]]
set report_dir [env_or POWER_REPORTS $project_dir/build/power]
set spef [env_or POWER_SPEF $project_dir/build/views/$top.spef]
file mkdir $report_dir

# typical corner
set_thread_count $threads
foreach vt $vt_flavors {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_db $out_dir/final.odb
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# activity
if {![file exists $activity_file] || [file size $activity_file] == 0} {
  error "power: no activity in $activity_file"
}
read_vcd -scope $activity_scope $activity_file

# Pins on a free-running clock take the clock's own activity whatever the
# dump says, and tie pins are constant, so both count as annotated. Pins
# behind a clock gate are not clock pins and must come from the dump.
set origins [dict create]
set pin_count 0
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq ""} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    dict incr origins [lindex [get_property $pin activity] 2]
    incr pin_count
  }
}
set annotated 0
foreach origin {vcd clock constant} {
  if {[dict exists $origins $origin]} {
    incr annotated [dict get $origins $origin]
  }
}
if {$pin_count == 0} {
  error "power: no pins with a net in the design"
}
set annotated_pct [expr {100.0 * $annotated / $pin_count}]
puts "power: $pin_count pins by activity origin: $origins"

# macros apart
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 12} {
  error "power: [llength $macros] macro instances, expected 12"
}

set scene [sta::cmd_scene]
set macro_watts 0.0
set macro_table [open $report_dir/${label}_macros.txt w]
foreach name [lsort $macros] {
  set inst [get_cells $name]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set macro_watts [expr {$macro_watts + $total}]
  puts $macro_table [format "%-22s %-16s %8.3f mW" $name [get_property $inst ref_name] [expr {1e3 * $total}]]
}
close $macro_table

# groups: total, sequential, combinational, clock, macro and pad, each as
# internal, switching, leakage and total
set groups [sta::design_power $scene]
set total_watts [lindex $groups 3]
set logic_watts [expr {$total_watts - $macro_watts}]
report_power > $report_dir/${label}_power.rpt
report_power -instances [get_cells $macros] -digits 4 >> $report_dir/${label}_power.rpt

set failed 0
proc figure {name value limit ok} {
  global failed
  if {$ok eq "record"} {
    set verdict RECORD
  } elseif {$ok} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failed
  }
  puts [format "FIGURE %-28s %-10s limit %-8s %s" $name $value $limit $verdict]
}

# A flat netlist is dumped pin for pin, so any pin left out is a name that
# did not match, and the bar is close to all of them.
set min_annotated_pct 99.0
figure power_${label}_annotated_pct [format %.2f $annotated_pct] ">= $min_annotated_pct" \
  [expr {$annotated_pct >= $min_annotated_pct}]
figure power_${label}_logic_mw [format %.3f [expr {1e3 * $logic_watts}]] - record
figure power_${label}_macro_mw [format %.3f [expr {1e3 * $macro_watts}]] - record
figure power_${label}_macro_pct [format %.2f [expr {100.0 * $macro_watts / $total_watts}]] - record
figure power_${label}_total_mw [format %.3f [expr {1e3 * $total_watts}]] - record
foreach {group offset} {sequential 4 combinational 8 clock 12} {
  figure power_${label}_${group}_mw [format %.3f [expr {1e3 * [lindex $groups [expr {$offset + 3}]]}]] - record
}

if {$failed} {
  error "power: $failed figures failed"
}
puts "power: $label figures from $activity_file"

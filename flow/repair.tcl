source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl

open_stage cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

repair_design
repair_setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_cells

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew

# shift hold behind the gates and across the lockup latches
# Every scan input and every lockup latch must have a hold path in shift at
# FF, or repair has not seen it.
set block [ord::get_db_block]
set scan_inputs {}
set gated_inputs 0
set gated_sample {}
set lockup_inputs {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_inputs [get_pins [$inst getName]/SI]
    if {[lindex [flop_branch $inst] 1] ne "-"} {
      incr gated_inputs
      if {$gated_sample eq ""} {
        set gated_sample [$inst getName]
      }
    }
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    lappend lockup_inputs [get_pins [$inst getName]/D]
  }
}
set untimed 0
foreach {name pins} [list "scan inputs" $scan_inputs "lockup latches" $lockup_inputs] {
  set paths [find_timing_paths -to $pins -path_delay min -scenes shift_ff -endpoint_path_count 1 \
    -group_path_count [llength $pins] -sort_by_slack]
  set timed [dict create]
  foreach path $paths {
    dict set timed [get_full_name [get_property $path endpoint]] 1
  }
  incr untimed [expr {[llength $pins] - [dict size $timed]}]
  puts [format "repair: shift hold at FF on %d of %d %s, worst %s ps" [dict size $timed] [llength $pins] $name \
    [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]]
}
puts "repair: $gated_inputs scan inputs behind clock gates"
if {$gated_sample ne ""} {
  puts "repair: shift hold at FF on the data pin of $gated_sample, behind [lindex [flop_branch [$block findInst $gated_sample]] 1]"
  report_checks -path_delay min -scenes shift_ff -to [get_pins $gated_sample/D]
}
if {$untimed} {
  error "repair: $untimed scan inputs or lockup latches without shift hold"
}

check_slvt_share repair
save_stage repair 1

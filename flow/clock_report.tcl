source [file join [file dirname [info script]] settings.tcl]

# one corner a session, so that each corner's clock arrivals are its own
set stage [env_or CLOCK_STAGE final]
set corners [list [env_or CLOCK_CORNER ss]]
set report_file [env_or CLOCK_REPORT $out_dir/clock_${stage}_[lindex $corners 0].rpt]
set scene func_[lindex $corners 0]

open_stage $stage 1 func
set spef [env_or CLOCK_SPEF $out_dir/$stage.spef]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics extracted
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set parasitics placement
} else {
  set parasitics "global route"
}

set block [ord::get_db_block]
set output [open $report_file w]
puts $output "stage $stage, corner [lindex $corners 0], $parasitics parasitics[expr {$parasitics eq "extracted" ? " from [file tail $spef]" : ""}]"

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}


proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# macro lead over the registers that launch into it and capture from it
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return nan
  }
  return [get_property [lindex $paths 0] slack]
}

puts $output [format "%-20s %9s %9s %9s %6s %6s %8s %8s %8s" macro clock fan_in fan_out lead regs \
  in_setup out_setup in_hold]
set leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set cell [get_cells $name]
  set macro_arrival [arrival [get_pins -of_objects $cell -filter "name == clk"]]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set sides {}
  foreach {pins direction} [list $inputs fanin $outputs fanout] {
    set values {}
    if {$direction eq "fanin"} {
      set registers [get_fanin -to $pins -startpoints_only -only_cells -flat]
    } else {
      set registers [get_fanout -from $pins -endpoints_only -only_cells -flat]
    }
    foreach register $registers {
      set pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
      if {[llength $pin]} {
        lappend values [arrival $pin]
      }
    }
    lappend sides [expr {[llength $values] ? [mean $values] : "nan"}] [llength $values]
  }
  lassign $sides fanin fanin_count fanout fanout_count
  set neighbours [expr {($fanin * $fanin_count + $fanout * $fanout_count) / double($fanin_count + $fanout_count)}]
  set lead [expr {$neighbours - $macro_arrival}]
  lappend leads $lead
  set in_setup [worst -to $inputs -path_delay max]
  set out_setup [worst -from $outputs -path_delay max]
  set in_hold [worst -to $inputs -path_delay min]
  puts $output [format "%-20s %9.1f %9.1f %9.1f %6.1f %6d %8s %8s %8s" $name $macro_arrival $fanin $fanout \
    $lead [expr {$fanin_count + $fanout_count}] $in_setup $out_setup $in_hold]
}
puts $output [format "macro lead %.1f to %.1f ps" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# register clock arrivals by domain and edge
foreach clock {clk clk_ring tck} {
  foreach edge {rise fall} {
    set values {}
    foreach pin [get_pins -of_objects [all_registers -${edge}_clock $clock -edge_triggered] -filter "name == CLK"] {
      lappend values [get_property $pin arrival_max_$edge]
    }
    if {![llength $values]} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    puts $output [format "domain %-8s %-4s registers %6d arrival %.1f to %.1f ps, spread %.1f ps, mean %.1f ps" \
      $clock $edge [llength $values] $earliest $latest [expr {$latest - $earliest}] [mean $values]]
  }
}

# hold buffers and worst slack
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}
puts $output "hold buffers $hold_buffers"
sta::redirect_string_begin
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts $output "func: [string map {\n { }} [string trim [sta::redirect_string_end]]]"
close $output
puts "clock report: $report_file"

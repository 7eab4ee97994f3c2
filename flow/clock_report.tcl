source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl

# one corner a session, so that each corner's clock arrivals are its own
set stage [env_or CLOCK_STAGE final]
set corners [list [env_or CLOCK_CORNER ss]]
set report_file [env_or CLOCK_REPORT $out_dir/clock_${stage}_[lindex $corners 0].rpt]
set scene func_[lindex $corners 0]

open_stage $stage 1 $modes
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

# clock gate enables
# The worst enable path of each mode, with the gate's clock against the mean
# clock of its flops, which is the time that the enable path gives up.
set gate_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[pin_of $inst CLK] ne "" && ([string match DFF* $master] || [string match SDF* $master])} {
    set gate [lindex [flop_branch $inst] 1]
    if {$gate ne "-"} {
      dict lappend gate_flops $gate [$inst getName]
    }
  }
}
set enable_pins {}
foreach gate [dict keys $gate_flops] {
  lappend enable_pins [get_pins -of_objects [get_cells $gate] -filter "name == ENA"]
}
puts $output "clock gates [dict size $gate_flops], gated flops [llength [concat {*}[dict values $gate_flops]]]"
puts $output [format "%-8s %8s %9s %9s %7s  %s" mode slack gate_clock flop_clock given "gate / startpoint"]
foreach mode $modes {
  set_mode $mode
  set paths [find_timing_paths -to $enable_pins -path_delay max -group_path_count 1 -sort_by_slack \
    -scenes ${mode}_[lindex $corners 0]]
  if {![llength $paths]} {
    puts $output [format "%-8s %8s" $mode "no enable path"]
    continue
  }
  set path [lindex $paths 0]
  set gate [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  set gate_arrival [arrival [get_pins -of_objects [get_cells $gate] -filter "name == CLK"]]
  set flop_arrivals {}
  foreach flop [dict get $gate_flops [[$block findInst $gate] getName]] {
    lappend flop_arrivals [arrival [get_pins -of_objects [get_cells $flop] -filter "name == CLK"]]
  }
  set flop_arrival [mean $flop_arrivals]
  puts $output [format "%-8s %8.1f %9.1f %9.1f %7.1f  %s / %s" $mode [get_property $path slack] $gate_arrival \
    $flop_arrival [expr {$flop_arrival - $gate_arrival}] $gate [get_full_name [get_property $path startpoint]]]
}
if {$shift_scan_enable eq "free"} {
  puts $output "shift is read with scan_en free, as the flow repairs it"
}
set_mode func

# hold buffers and worst slack
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}
puts $output "hold buffers $hold_buffers"
foreach mode $modes {
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -scenes ${mode}_[lindex $corners 0]]
    lappend slacks $delay [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts $output "$mode: worst slack [join $slacks { }]"
}
close $output
puts "clock report: $report_file"

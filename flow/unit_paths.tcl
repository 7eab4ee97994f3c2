source [file join [file dirname [info script]] settings.tcl]

# worst setup paths at SS by unit on a saved stage
# A unit is the first part of the capturing register's name (u_lane_1, u_ctrl);
# ports count as a unit of their own.
set stage [env_or UNIT_PATHS_STAGE place_detail]
set built [env_or UNIT_PATHS_BUILT 0]
set mode [env_or UNIT_PATHS_MODE func]
set path_limit [env_or UNIT_PATHS_LIMIT 20000]
set corners ss
open_stage $stage $built $mode
set_routing_layers -signal $signal_layers -clock $clock_layers
# parasitics: extracted where the stage wrote them, else from its global
# routes, else from the placement
if {[file exists $out_dir/$stage.spef]} {
  read_spef $out_dir/$stage.spef
  set parasitics extracted
} elseif {[string match route_global* $stage]} {
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  set_global_routing_layer_adjustment $upper_layers $upper_adjustment
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return ports
  }
  if {[regexp {^u_align\.g_lane\[[0-9]+\]\.u_lane\.} $name]} {
    return u_align.u_lane
  }
  set first [lindex [split $name ./] 0]
  regsub {\\$} $first {} first
  regsub {\[[0-9]+\]$} $first {} first
  return $first
}

set paths [find_timing_paths -path_delay max -scenes ${mode}_ss -group_path_count $path_limit \
  -endpoint_path_count 1 -sort_by_slack -slack_max 50]
set worst [dict create]
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  set unit [unit_of $end]
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list $slack [get_full_name $start] [get_full_name $end] 0 0.0 0]
  }
  lassign [dict get $worst $unit] first_slack from to failing tns count
  incr count
  if {$slack < 0} {
    incr failing
    set tns [expr {$tns + $slack}]
  }
  dict set worst $unit [list $first_slack $from $to $failing $tns $count]
}
puts [format "unit_paths: %s, mode %s at SS, parasitics from %s, %d endpoints within 50 ps of failing" $stage $mode $parasitics [llength $paths]]
puts [format "%-22s %9s %8s %10s  %s" unit "worst ps" failing "TNS ps" "worst path"]
foreach unit [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::worst $a] 0] < [lindex [dict get $::worst $b] 0] ? -1 : 1}}}} [dict keys $worst]] {
  lassign [dict get $worst $unit] slack from to failing tns count
  puts [format "%-22s %9.1f %8d %10.1f  %s -> %s" $unit $slack $failing $tns $from $to]
}
report_worst_slack -max
report_tns -max

# the worst path of each unit in full
if {[env_or UNIT_PATHS_DETAIL 0]} {
  foreach unit [dict keys $worst] {
    set to [lindex [dict get $worst $unit] 2]
    puts "unit_paths: worst path of $unit"
    if {[catch {report_checks -path_delay max -scenes ${mode}_ss -to [get_pins $to] -fields {fanout cap slew} -digits 1}]} {
      report_checks -path_delay max -scenes ${mode}_ss -to [get_ports $to] -fields {fanout cap slew} -digits 1
    }
  }
}

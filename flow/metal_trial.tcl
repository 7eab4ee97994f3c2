source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl
source $flow_dir/eco_common.tcl

# Metal-only change on a copy of a revision B0 database (Revision B0
# section of the specification). Bit 28 of the IDCODE version moves from
# its tie-low to its tie-high cell, which makes the version 3, and one spare
# flop joins the end of the shortest scan chain through its group's lockup
# latch, clocked from the nearest clk branch. No cell is added, removed or
# moved: only pins change nets, and the changed nets are routed again. The
# copy is not a release.

set start_dir [env_or TRIAL_START_FLOW $project_dir/build/b0/flow]

set_thread_count $threads
read_libraries
read_db $start_dir/final.odb
read_modes 1
set_parasitics
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_adjustment
global_route -start_incremental

proc plain {name} {
  return [string map {\\ {}} $name]
}

set changed_nets [dict create]
proc touch {net} {
  global changed_nets
  if {$net ne "NULL" && $net ne ""} {
    dict set changed_nets [$net getName] $net
  }
}

proc attach {term net} {
  touch [$term getNet]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  touch $net
}

proc find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal_trial: no cell $name"
  }
  return $inst
}

proc output_of {inst pin} {
  return [[pin_of $inst $pin] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# 1. version bit 28: its net moves from the tie-low cell to the tie-high cell
set low [find u_tap.u_version_28.u_low]
set high [find u_tap.u_version_28.u_high]
set version_net [output_of $low L]
set spare_net [output_of $high H]
if {$version_net eq "NULL" || ($spare_net ne "NULL" && [llength [$spare_net getITerms]] > 1)} {
  error "metal_trial: version bit 28 is not on its tie-low cell"
}
touch $version_net
[pin_of $low L] disconnect
if {$spare_net ne "NULL"} {
  [pin_of $high H] disconnect
  odb::dbNet_destroy $spare_net
}
[pin_of $high H] connect $version_net
puts "metal_trial: version bit 28 moved from [plain [$low getName]] to [plain [$high getName]]"

# 2. the shortest chain and its last flop
set shortest {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [walk_chain $chain] elements lockups status
  if {$status ne "ok"} {
    error "metal_trial: chain $chain: $status"
  }
  set flops [lmap element $elements {
    if {[lindex $element 0] ne "flop"} continue
    lindex $element 1
  }]
  if {$shortest eq "" || [llength $flops] < [lindex $shortest 1]} {
    set shortest [list $chain [llength $flops] [lindex $flops end]]
  }
}
lassign $shortest chain length tail
puts "metal_trial: chain $chain is the shortest, $length flops, ending at [plain [$tail getName]]"

# the pin behind the chain's last flop: the scan output, or the first repair
# buffer on the way to it
proc scan_exit {net port} {
  foreach bterm [$net getBTerms] {
    if {[plain [$bterm getName]] eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![is_buffer $inst]} {
      continue
    }
    set output [output_of $inst Y]
    if {[scan_exit $output $port] ne ""} {
      return $iterm
    }
  }
  return {}
}
set exit [scan_exit [output_of $tail QN] "scan_out\[$chain\]"]
if {$exit eq ""} {
  error "metal_trial: no way from [plain [$tail getName]] to scan_out\[$chain\]"
}

# 3. the spare group nearest the last flop
set best {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[^.]+)\.u_lockup$} [plain [$inst getName]] -> group]} {
    set gap [distance $inst $tail]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $group]
    }
  }
}
set group [lindex $best 1]
set latch [find $group.u_lockup]
set flop [find $group.u_flop_0]

# the nearest flop of the clk tree lends its clock branch and scan enable
set neighbour {}
foreach inst [scan_flops] {
  if {[string match spare_* [plain [$inst getName]]] || [lindex [flop_branch $inst] 0] ne "clk"} {
    continue
  }
  set gap [distance $inst $flop]
  if {$neighbour eq "" || $gap < [lindex $neighbour 0]} {
    set neighbour [list $gap $inst]
  }
}
set neighbour [lindex $neighbour 1]

# chain end -> lockup latch (clocked as the last flop) -> spare flop -> exit
set end_net [$exit getNet]
attach [pin_of $latch D] $end_net
attach [pin_of $latch CLK] [output_of $tail CLK]
# the open outputs already sit on nets of their own, which now gain loads
set latch_net [output_of $latch Q]
if {$latch_net eq "NULL"} {
  set latch_net [odb::dbNet_create $block "${group}_lockup_q"]
  attach [pin_of $latch Q] $latch_net
}
attach [pin_of $flop SI] $latch_net
attach [pin_of $flop CLK] [output_of $neighbour CLK]
attach [pin_of $flop SE] [output_of $neighbour SE]
set flop_net [output_of $flop QN]
if {$flop_net eq "NULL"} {
  set flop_net [odb::dbNet_create $block "${group}_flop_0_qn"]
  attach [pin_of $flop QN] $flop_net
}
attach $exit $flop_net
puts "metal_trial: [plain [$flop getName]] joins chain $chain behind [plain [$tail getName]] through [plain [$latch getName]],\
clocked from [plain [[output_of $neighbour CLK] getName]] beside [plain [$neighbour getName]]"

# 4. the changed nets are routed again
set rerouted {}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [plain $name]
}
set report $out_dir/congestion_metal_trial.rpt
file delete $report
clear_route_markers
global_route -end_incremental -congestion_report_file $report
set overflowed [overflowed_edges $report]
puts "metal_trial: [llength $rerouted] nets routed again ([join [lsort $rerouted] {, }])"
puts "metal_trial: global route overflow $overflowed gcell edges"
if {$overflowed} {
  error "metal_trial: the incremental global route ends with $overflowed overflowed gcell edges"
}

lassign [split $signal_layers -] bottom_layer top_layer
set report $out_dir/metal_trial_drc.rpt
file delete $report
detailed_route -output_drc $report \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $report]} {
  set channel [open $report]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "metal_trial: $violations routing violations"
if {$violations} {
  error "metal_trial: detailed routing ends with $violations violations"
}

set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [walk_chain $index] elements lockups status
  if {$status ne "ok"} {
    error "metal_trial: chain $index: $status"
  }
  lappend lengths [llength [lsearch -all -index 0 $elements flop]]
}
puts "metal_trial: chain lengths $lengths"
save_stage final 1
write_verilog $out_dir/final.v

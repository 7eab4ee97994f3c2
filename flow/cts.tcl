source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl
source $flow_dir/clock_sizing.tcl

# the tree and the macro clocks are timed in the functional mode alone
open_stage place_detail 0 [lindex $modes 0]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro clock pins come off before the tree and are hung on it afterwards,
# so that each macro can be clocked ahead of its registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [pin_of $inst clk]
  set branch [clock_branch [$pin getNet]]
  lappend macro_clocks [list $inst $branch]
  $pin disconnect
}

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_max_diameter $clock_cluster_diameter -max_skew $clock_max_skew
propagate_clocks [lindex $modes 0]
estimate_parasitics -placement

proc clock_arrival {iterm} {
  set name [[$iterm getMTerm] getName]
  set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == $name"]
  return [get_property $pin arrival_max_rise]
}

set register_pins [dict keys [register_ancestors [lindex $scan_clocks 0]]]
puts [format "cts: %s register spread %.1f ps after the tree" [lindex $scan_clocks 0] \
  [lindex [register_extremes $register_pins] 0]]

# clock buffer outputs by branch
set tree_drivers [dict create]
foreach net [$block getNets] {
  lassign [net_driver $net] kind driver
  if {$kind eq "pin" && [is_buffer [$driver getInst]]} {
    dict lappend tree_drivers [clock_branch $net] $driver
  }
}

# mean clock arrival of the registers that launch into a macro and capture
# from it
proc neighbour_arrival {inst} {
  set cell [get_cells [$inst getName]]
  set arrivals {}
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set registers [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
    [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
  foreach register $registers {
    set pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
    if {[llength $pin]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "cts: no register around [$inst getName]"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# New clock nets are typed as clock, so that estimates price them as the
# tree and the router keeps them on the clock layers. Untyped, the chains
# were priced as short signal wires and came out 26 to 51 ps earlier once
# routed.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]

proc new_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      $iterm connect $net
    }
  }
  return [list $buffer $net]
}

set macro_targets {}
foreach entry $macro_clocks {
  lassign $entry inst branch
  if {![dict exists $tree_drivers $branch]} {
    error "cts: no tree on [join $branch /] for [$inst getName]"
  }
  set pin [pin_of $inst clk]
  lassign [$pin getAvgXY] ok x y
  set target [expr {[neighbour_arrival $inst] - $macro_clock_lead}]
  set name "macro_clock_[string map {. _ / _} [$inst getName]]"
  set box [$inst getBBox]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - round(($macro_halo + 1) * $dbu) - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + round(($macro_halo + 1) * $dbu)}]
  }
  lassign [new_clock_buffer $buffer_master $name $buffer_x $y] buffer net
  $pin connect $net
  lappend macro_targets [list $pin $buffer $target [dict get $tree_drivers $branch] $name $inst]
}

# taps: every buffer of the macro's tree and the clock port itself, which
# is the earliest point for the macros farthest from the root
proc tap_of_driver {driver} {
  lassign [$driver getAvgXY] ok x y
  return [list [$driver getNet] $x $y [clock_arrival $driver] [[$driver getInst] getName]]
}

proc tap_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  set net [$bterm getNet]
  set sink [lindex [$net getITerms] 0]
  return [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [clock_arrival $sink] "port $name"]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {round(($macro_halo + 1) * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc over_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# A chain runs as an L, or as a Z through the middle of the core or along
# the inner edge of the macro's row where both Ls cross a macro row.
# Repeaters that land on a macro are moved by the legalizer and scatter the
# arrival. Of the paths that cross no macro, the one whose last leg is
# shortest is taken, which keeps the chains out of the crowded region
# between the fill ports and the first channels.
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_edges [dict create]
foreach entry $macro_targets {
  lassign $entry pin buffer target drivers name inst
  set box [$inst getBBox]
  set clearance [expr {round(($macro_halo + 4) * $dbu)}]
  if {([$box yMin] + [$box yMax]) / 2 > $middle_y} {
    dict set row_edges $buffer [expr {[$box yMin] - $clearance}]
  } else {
    dict set row_edges $buffer [expr {[$box yMax] + $clearance}]
  }
}

proc chain_path {tap buffer} {
  global middle_y dbu row_edges
  lassign $tap net x0 y0
  lassign [$buffer getLocation] x1 y1
  set edge_y [dict get $row_edges $buffer]
  set best {}
  foreach path [list [list $x0 $y0 $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1 $x1 $y1] \
                     [list $x0 $y0 $x0 $middle_y $x1 $middle_y $x1 $y1] \
                     [list $x0 $y0 $x0 $edge_y $x1 $edge_y $x1 $y1]] {
    set length 0
    set blocked 0
    foreach {xa ya} [lrange $path 0 end-2] {xb yb} [lrange $path 2 end] {
      set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
      set samples [expr {max(1, int($leg / (2 * $dbu)))}]
      for {set index 0} {$index < $samples} {incr index} {
        set fraction [expr {double($index) / $samples}]
        incr blocked [over_macro [expr {$xa + ($xb - $xa) * $fraction}] [expr {$ya + ($yb - $ya) * $fraction}]]
      }
      incr length $leg
    }
    set last [expr {abs([lindex $path end] - [lindex $path end-2]) + abs([lindex $path end-1] - [lindex $path end-3])}]
    set score [list $blocked $length $last]
    if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] ||
        ([lindex $score 0] == [lindex $best_score 0] && $length < [lindex $best_score 1]) ||
        ([lindex $score 0] == [lindex $best_score 0] && $length == [lindex $best_score 1] && $last < [lindex $best_score 2])} {
      set best $path
      set best_score $score
    }
  }
  return [list $best [lindex $best_score 1]]
}

proc span {tap buffer} {
  global dbu
  return [expr {[lindex [chain_path $tap $buffer] 1] / double($dbu)}]
}

# repeater sites at even steps along the path
proc chain_sites {tap buffer count} {
  lassign [chain_path $tap $buffer] path length
  set sites {}
  for {set index 0} {$index < $count} {incr index} {
    set remaining [expr {$length * $index / double($count)}]
    foreach {xa ya} [lrange $path 0 end-2] {xb yb} [lrange $path 2 end] {
      if {$xb eq ""} {
        break
      }
      set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$remaining <= $leg} {
        set fraction [expr {$leg > 0 ? $remaining / double($leg) : 0.0}]
        lappend sites [list [expr {$xa + ($xb - $xa) * $fraction}] [expr {$ya + ($yb - $ya) * $fraction}]]
        break
      }
      set remaining [expr {$remaining - $leg}]
    }
  }
  return $sites
}

proc build_chain {name tap buffer count} {
  global buffer_master chains
  if {[info exists chains($name)]} {
    foreach inst [lindex $chains($name) 0] {
      odb::dbInst_destroy $inst
    }
    foreach net [lindex $chains($name) 1] {
      odb::dbNet_destroy $net
    }
  }
  set insts {}
  set nets {}
  set source [lindex $tap 0]
  set index 0
  foreach site [chain_sites $tap $buffer $count] {
    lassign [new_clock_buffer $buffer_master ${name}_chain$index {*}$site] repeater net
    [single_input $repeater] connect $source
    lappend insts $repeater
    lappend nets $net
    set source $net
    incr index
  }
  set input [single_input $buffer]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $source
  set chains($name) [list $insts $nets]
}

# each trial is legalized before it is measured, because a repeater pushed
# off a macro by the legalizer moves its arrival by tens of ps
set_placement_padding -global -left $cell_padding -right $cell_padding
proc measure_trial {pin} {
  detailed_placement
  estimate_parasitics -placement
  return [clock_arrival $pin]
}

# tap choice by measured arrival
# A first chain from the clock port gives the macro's own delay per stage.
# Taps and repeater counts are then ranked by that figure, and the best few
# are built and measured.
set trials 10
set port_tap [tap_of_port [lindex $scan_clocks 0]]
foreach entry $macro_targets {
  lassign $entry pin buffer target drivers name
  set count [expr {int([span $port_tap $buffer] / $macro_clock_segment)}]
  build_chain $name $port_tap $buffer $count
  set stage_delays($name) [expr {([measure_trial $pin] - [lindex $port_tap 3]) / ($count + 1)}]
}

# Each chain loads the tree where it taps, which delays the registers
# below, so the targets are taken again from the registers in each round.
foreach round {1 2} {
  foreach entry $macro_targets {
    lassign $entry pin buffer target drivers name inst
    estimate_parasitics -placement
    set target [expr {[neighbour_arrival $inst] - $macro_clock_lead}]
    set taps [list [tap_of_port [lindex $scan_clocks 0]]]
    foreach driver $drivers {
      lappend taps [tap_of_driver $driver]
    }
    set ranked {}
    foreach tap $taps {
      set base [expr {int([span $tap $buffer] / $macro_clock_segment)}]
      foreach count [list $base [expr {$base + 1}] [expr {$base + 2}]] {
        set estimate [expr {[lindex $tap 3] + $stage_delays($name) * ($count + 1)}]
        lappend ranked [list [expr {abs($estimate - $target)}] $tap $count]
      }
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]] {
      lassign $candidate estimate_miss tap count
      build_chain $name $tap $buffer $count
      set arrival [measure_trial $pin]
      set miss [expr {abs($arrival - $target)}]
      puts [format "cts: round %d %s from %s through %d repeaters, estimate %+.1f ps, measured %+.1f ps" \
        $round [[$pin getInst] getName] [lindex $tap 4] $count $estimate_miss [expr {$arrival - $target}]]
      if {$best eq "" || $miss < $best_miss} {
        set best [list $tap $count]
        set best_miss $miss
      }
    }
    build_chain $name [lindex $best 0] $buffer [lindex $best 1]
    set tapped($name) [lindex $best 0 4]
  }
}
global_connect

# shift tree balance
# clk and clk_ring shift in phase, so the shallower ring tree gets buffers at
# its root until its registers see the core tree's mean arrival.
proc register_clock_pins {root} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [pin_of $inst CLK]
    if {$clock_pin eq "" || [[$inst getMaster] getType] ne "CORE" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    if {[lindex [clock_branch [$clock_pin getNet]] 0] eq $root} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
estimate_parasitics -placement
set reference [mean_arrival [register_clock_pins [lindex $scan_clocks 0]]]
foreach clock [lrange $scan_clocks 1 end] {
  set pins [register_clock_pins $clock]
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set added 0
  set gap [expr {$reference - [mean_arrival $pins]}]
  while {$added < 24 && $gap > 0} {
    set root_net [$port getNet]
    lassign [new_clock_buffer $delay_master "${clock}_balance_$added" \
      [$box xMin] [expr {[$box yMax] + 2 * $dbu}]] delay net
    foreach iterm [$root_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [single_input $delay] connect $root_net
    estimate_parasitics -placement
    set next_gap [expr {$reference - [mean_arrival $pins]}]
    if {abs($next_gap) > abs($gap)} {
      # the last buffer overshoots, so it comes out again
      set loads [$net getITerms]
      foreach iterm $loads {
        if {[$iterm getInst] ne $delay} {
          $iterm disconnect
          $iterm connect $root_net
        }
      }
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    set gap $next_gap
    incr added
  }
  puts [format "cts: %s behind %s by %.1f ps after %d balance buffers" $clock \
    [lindex $scan_clocks 0] [expr {$reference - [mean_arrival $pins]}] $added]
}
global_connect

estimate_parasitics -placement
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement

# register balance
# The macro chains load the tree where they tap it, and legalizing moves the
# tree cells, which together spread the registers by a few ps more. The
# spread is taken in again by resizing tree cells.
estimate_parasitics -placement
lassign [balance_registers [lindex $scan_clocks 0] {estimate_parasitics -placement}] before after changed
puts [format "cts: %s register spread %.1f ps after the macro clocks, %.1f ps after resizing %d tree cells" \
  [lindex $scan_clocks 0] $before $after [dict size $changed]]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach entry $macro_targets {
  lassign $entry pin buffer target candidates name inst
  set target [expr {[neighbour_arrival $inst] - $macro_clock_lead}]
  puts [format "cts: %s clock at %.1f ps, target %.1f ps, miss %+.1f ps, tapped at %s through %d repeaters" \
    [[$pin getInst] getName] [clock_arrival $pin] $target [expr {[clock_arrival $pin] - $target}] \
    $tapped($name) [llength [lindex $chains($name) 0]]]
}

# register spread on placement estimates
# Every flop of the core clock counts, behind a gate or not.
set gates [dict create]
set gated 0
foreach inst [clock_flops [lindex $scan_clocks 0]] {
  set gate [lindex [flop_branch $inst] 1]
  if {$gate ne "-"} {
    dict set gates $gate 1
    incr gated
  }
}
lassign [register_extremes $register_pins] spread earliest latest
puts [format "cts: %s register spread %.1f ps (%.1f to %.1f ps) over %d flops, %d of them behind %d gates, limit %.0f ps" \
  [lindex $scan_clocks 0] $spread $earliest $latest [llength $register_pins] $gated [dict size $gates] \
  $register_spread_limit]
report_clock_skew
report_worst_slack -max
report_worst_slack -min
if {$spread > $register_spread_limit} {
  error "cts: register spread over its limit"
}
save_stage cts

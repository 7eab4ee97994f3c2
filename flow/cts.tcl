source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl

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
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
propagate_clocks [lindex $modes 0]
estimate_parasitics -placement

proc clock_arrival {iterm} {
  set name [[$iterm getMTerm] getName]
  set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == $name"]
  return [get_property $pin arrival_max_rise]
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] ok px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}

# clock buffer outputs by branch
set tree_drivers [dict create]
foreach net [$block getNets] {
  lassign [net_driver $net] kind driver
  if {$kind eq "pin" && [is_buffer [$driver getInst]]} {
    dict lappend tree_drivers [clock_branch $net] $driver
  }
}

proc branch_mean_arrival {branch} {
  global tree_drivers branch_means
  if {![info exists branch_means($branch)]} {
    set arrivals {}
    foreach driver [dict get $tree_drivers $branch] {
      foreach iterm [[$driver getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getIoType] eq "INPUT"} {
          lappend arrivals [clock_arrival $iterm]
        }
      }
    }
    set branch_means($branch) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $branch_means($branch)
}

# the target is the mean arrival of the registers sharing a net with the
# macro, less the lead. a repeater every segment is needed because one
# unbuffered wire across the die costs over 200 ps.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set segment 60.0
set stage_delay 45.0

proc new_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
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
  set pin [pin_of $inst clk]
  lassign [$pin getAvgXY] ok x y
  set arrivals {}
  set taps [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set clock_pin [pin_of [$other getInst] CLK]
      if {$clock_pin eq "" || [$other getInst] eq $inst || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      lappend arrivals [clock_arrival $clock_pin]
      lassign [net_driver [$clock_pin getNet]] kind driver
      for {set level 0} {$level < 6 && $kind eq "pin" && [is_buffer [$driver getInst]]} {incr level} {
        dict set taps $driver 1
        lassign [net_driver [[single_input [$driver getInst]] getNet]] kind driver
      }
    }
  }
  if {![dict exists $tree_drivers $branch]} {
    error "cts: no tree on [join $branch /] for [$inst getName]"
  }
  if {[llength $arrivals]} {
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_clock_lead}]
    set candidates [lsort -unique [concat [dict keys $taps] [dict get $tree_drivers $branch]]]
  } else {
    set target [expr {[branch_mean_arrival $branch] - $macro_clock_lead}]
    set candidates [dict get $tree_drivers $branch]
  }
  set name "macro_clock_[string map {. _ / _} [$inst getName]]"
  set box [$inst getBBox]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - round(($macro_halo + 1) * $dbu) - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + round(($macro_halo + 1) * $dbu)}]
  }
  lassign [new_clock_buffer $buffer_master $name $buffer_x $y] buffer net
  $pin connect $net
  lappend macro_targets [list $pin $buffer $target $candidates $name]
}

proc chain_length {driver buffer} {
  global dbu segment
  lassign [$driver getAvgXY] ok x0 y0
  lassign [$buffer getLocation] x1 y1
  set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  return [expr {int($span / $segment)}]
}

# repeaters spaced along an L from the tapped driver to the macro's buffer
proc build_chain {name driver buffer} {
  global buffer_master chains
  if {[info exists chains($name)]} {
    foreach inst [lindex $chains($name) 0] {
      odb::dbInst_destroy $inst
    }
    foreach net [lindex $chains($name) 1] {
      odb::dbNet_destroy $net
    }
  }
  lassign [$driver getAvgXY] ok x0 y0
  lassign [$buffer getLocation] x1 y1
  set count [chain_length $driver $buffer]
  set horizontal [expr {abs($x1 - $x0)}]
  set span [expr {$horizontal + abs($y1 - $y0)}]
  set insts {}
  set nets {}
  set source [$driver getNet]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$span * $index / double($count)}]
    if {$along <= $horizontal} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $horizontal)}]
    }
    lassign [new_clock_buffer $buffer_master ${name}_chain$index $x $y] repeater net
    [single_input $repeater] connect $source
    lappend insts $repeater
    lappend nets $net
    set source $net
  }
  set input [single_input $buffer]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $source
  set chains($name) [list $insts $nets]
}

# tap choice by measured arrival
set trials 8
foreach round {1 2} {
  foreach entry $macro_targets {
    lassign $entry pin buffer target candidates name
    set ranked {}
    foreach driver $candidates {
      set estimate [expr {[clock_arrival $driver] + $stage_delay * ([chain_length $driver $buffer] + 1)}]
      lappend ranked [list [expr {abs($estimate - $target)}] $driver]
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]] {
      set driver [lindex $candidate 1]
      build_chain $name $driver $buffer
      estimate_parasitics -placement
      set miss [expr {abs([clock_arrival $pin] - $target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $driver
        set best_miss $miss
      }
    }
    build_chain $name $best $buffer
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
  while {$added < 24 && $reference - [mean_arrival $pins] > 10.0} {
    set root_net [$port getNet]
    lassign [new_clock_buffer $delay_master "${clock}_balance_$added" \
      [$box xMin] [expr {[$box yMax] + 2 * $dbu}]] delay net
    foreach iterm [$root_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [single_input $delay] connect $root_net
    estimate_parasitics -placement
    incr added
  }
  puts [format "cts: %s behind %s by %.1f ps after %d balance buffers" $clock \
    [lindex $scan_clocks 0] [expr {$reference - [mean_arrival $pins]}] $added]
}
global_connect

estimate_parasitics -placement
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach entry $macro_targets {
  lassign $entry pin buffer target candidates name
  set first [lindex [concat [lindex $chains($name) 0] $buffer] 0]
  puts [format "cts: %s clock at %.1f ps, target %.1f ps, tapped at %s through %d repeaters" \
    [[$pin getInst] getName] [clock_arrival $pin] $target \
    [[[lindex [net_driver [[single_input $first] getNet]] 1] getInst] getName] [llength [lindex $chains($name) 0]]]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
save_stage cts

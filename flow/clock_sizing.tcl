proc resized {master step} {
  global clock_size_ladders
  if {![regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} $master -> base flavor]} {
    return ""
  }
  foreach ladder $clock_size_ladders {
    set index [lsearch -exact $ladder $base]
    if {$index >= 0 && $index + $step >= 0 && $index + $step < [llength $ladder]} {
      return [lindex $ladder [expr {$index + $step}]]_$flavor
    }
  }
  return ""
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [pin_of $inst CLK]
  }
  return [single_input $inst]
}

# flops whose clock traces back to the port, behind a gate or not
proc clock_flops {root} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[pin_of $inst CLK] eq "" || !([string match DFF* $master] || [string match SDF* $master])} {
      continue
    }
    if {[lindex [flop_branch $inst] 0] eq $root} {
      lappend flops $inst
    }
  }
  return $flops
}

# flop clock pins of a clock, each with the tree cells above it that can be
# resized
proc register_ancestors {root} {
  set ancestors [dict create]
  foreach inst [clock_flops $root] {
    set cells {}
    set net [[pin_of $inst CLK] getNet]
    while 1 {
      lassign [net_driver $net] kind driver
      if {$kind ne "pin"} {
        break
      }
      set cell [$driver getInst]
      if {![$cell isDoNotTouch] && [resized [[$cell getMaster] getName] 0] ne ""} {
        lappend cells $cell
      }
      set net [[clock_input $cell] getNet]
    }
    dict set ancestors [get_pins [$inst getName]/CLK] $cells
  }
  return $ancestors
}

# spread of the pins, with the few earliest and latest, and how far the pins
# reach past the given bounds
proc register_extremes {pins {bounds {}}} {
  global clock_balance_extremes
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set earliest [lindex $arrivals 0 1]
  set latest [lindex $arrivals end 1]
  set early_pins {}
  set late_pins {}
  foreach entry [lrange $arrivals 0 [expr {$clock_balance_extremes - 1}]] {
    lappend early_pins [lindex $entry 0]
  }
  foreach entry [lrange $arrivals end-[expr {$clock_balance_extremes - 1}] end] {
    lappend late_pins [lindex $entry 0]
  }
  set excess 0.0
  if {[llength $bounds]} {
    lassign $bounds low high
    foreach entry $arrivals {
      set arrival [lindex $entry 1]
      set excess [expr {$excess + max(0.0, $arrival - $high) + max(0.0, $low - $arrival)}]
    }
  }
  return [list [expr {$latest - $earliest}] $earliest $latest $early_pins $late_pins $excess]
}

# Cells above the latest registers are made one size larger, or cells above
# the earliest one size smaller. A step is taken if it narrows the spread, or
# keeps it and draws in the registers near either end, where several
# branches share an end. Estimated parasitics are refreshed after each step
# (refresh), because a resized cell moves its pins. Returns the spread before
# and after and the cells resized.
proc balance_registers {root {refresh {}}} {
  global clock_balance_rounds clock_balance_gain clock_balance_margin clock_balance_reach
  set db [ord::get_db]
  set ancestors [register_ancestors $root]
  set pins [dict keys $ancestors]
  lassign [register_extremes $pins] spread earliest latest early_pins late_pins
  set start $spread
  set changed [dict create]
  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set bounds [list [expr {$earliest + $clock_balance_margin}] [expr {$latest - $clock_balance_margin}]]
    set excess [lindex [register_extremes $pins $bounds] 5]
    set candidates [dict create]
    foreach {side direction} [list $late_pins 1 $early_pins -1] {
      foreach pin $side {
        foreach cell [dict get $ancestors $pin] {
          dict set candidates $cell $direction
        }
      }
    }
    set narrower {}
    set narrowest [expr {$spread - $clock_balance_gain}]
    set closer {}
    set least_excess [expr {$excess - $clock_balance_gain}]
    dict for {cell direction} $candidates {
      set old [[$cell getMaster] getName]
      for {set size 1} {$size <= $clock_balance_reach} {incr size} {
        set new [resized $old [expr {$direction * $size}]]
        if {$new eq ""} {
          break
        }
        $cell swapMaster [$db findMaster $new]
        lassign [register_extremes $pins $bounds] trial_spread - - - - trial_excess
        $cell swapMaster [$db findMaster $old]
        if {$trial_spread < $narrowest} {
          set narrower [list $cell $new]
          set narrowest $trial_spread
        } elseif {$trial_spread <= $spread && $trial_excess < $least_excess} {
          set closer [list $cell $new]
          set least_excess $trial_excess
        }
      }
    }
    set best [expr {[llength $narrower] ? $narrower : $closer}]
    if {$best eq ""} {
      break
    }
    lassign $best cell new
    $cell swapMaster [$db findMaster $new]
    dict set changed [$cell getName] $new
    if {$refresh ne ""} {
      uplevel #0 $refresh
    }
    lassign [register_extremes $pins] spread earliest latest early_pins late_pins
  }
  return [list $start $spread $changed]
}

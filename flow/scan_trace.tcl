set buffer_patterns {BUF* INV* HB* CKINV*}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return {none {}}
}

proc is_buffer {inst} {
  global buffer_patterns
  set name [[$inst getMaster] getName]
  foreach pattern $buffer_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  return {}
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return {}
}

# clock root and nearest gate
proc clock_branch {net} {
  global clock_branch_cache
  if {$net eq "NULL" || $net eq ""} {
    return {unclocked -}
  }
  set key [$net getName]
  if {[info exists clock_branch_cache($key)]} {
    return $clock_branch_cache($key)
  }
  set gate -
  set current $net
  set root unclocked
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $current] kind driver
    if {$kind eq "port"} {
      set root $driver
      break
    }
    if {$kind eq "none"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq "-"} {
        set gate [$inst getName]
      }
      set current [[pin_of $inst CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set current [[single_input $inst] getNet]
    } else {
      set root [$inst getName]
      break
    }
    if {$current eq "NULL"} {
      break
    }
  }
  set clock_branch_cache($key) [list $root $gate]
  return $clock_branch_cache($key)
}

proc flop_branch {inst} {
  return [clock_branch [[pin_of $inst CLK] getNet]]
}

# a first synchronizer stage has a register of another clock, or an
# asynchronous port, within a few gates before its D pin, and feeds exactly one
# cell (the second stage, perhaps through its reset gate).
proc is_sync_first_stage {inst} {
  global async_inputs
  set output [pin_of $inst QN]
  if {$output eq "" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] != 2} {
    return 0
  }
  set own_root [lindex [flop_branch $inst] 0]
  set frontier [list [[pin_of $inst D] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      lassign [net_driver $net] kind driver
      if {$kind eq "port"} {
        if {[lsearch -exact $async_inputs $driver] >= 0} {
          return 1
        }
        continue
      }
      if {$kind eq "none"} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} {
        continue
      }
      set clock_pin [pin_of $source CLK]
      if {$clock_pin ne ""} {
        if {[lindex [clock_branch [$clock_pin getNet]] 0] ne $own_root} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# repair may size a lockup latch, so any drive strength and flavour counts.
proc lockup_pattern {} {
  global lockup_master
  regsub {x[0-9]+_.*$} $lockup_master {x*} pattern
  return $pattern
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# next scan input behind repair buffers
proc next_scan_pin {net port} {
  set queue [list [list $net {}]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverters
    foreach bterm [$current getBTerms] {
      if {[string map {\\ {}} [$bterm getName]] eq $port} {
        return [list port $inverters]
      }
    }
    set through {}
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        return [list $iterm $inverters]
      }
      if {$pin eq "D" && [string match [lockup_pattern] $master]} {
        return [list $iterm $inverters]
      }
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            set passed $inverters
            if {[string match *INV* $master]} {
              lappend passed $inst
            }
            lappend through [list [$output getNet] $passed]
          }
        }
      }
    }
    lappend queue {*}$through
  }
  return {none {}}
}

# chain elements in shift order
proc walk_chain {index} {
  set block [ord::get_db_block]
  set elements {}
  set lockups 0
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} 0 "no scan_in net"]
  }
  set net [$bterm getNet]
  set seen [dict create]
  while 1 {
    lassign [next_scan_pin $net "scan_out\[$index\]"] next inverters
    foreach inverter $inverters {
      lappend elements [list inverter $inverter]
    }
    if {$next eq "port"} {
      return [list $elements $lockups ok]
    }
    if {$next eq "none"} {
      return [list $elements $lockups "chain breaks at net [$net getName]"]
    }
    set inst [$next getInst]
    if {[dict exists $seen [$inst getName]]} {
      return [list $elements $lockups "loop at [$inst getName]"]
    }
    dict set seen [$inst getName] 1
    if {[string match [lockup_pattern] [[$inst getMaster] getName]]} {
      incr lockups
      lappend elements [list lockup $inst]
      set net [[pin_of $inst Q] getNet]
    } else {
      lappend elements [list flop $inst]
      set net [[pin_of $inst QN] getNet]
    }
    if {$net eq "NULL"} {
      return [list $elements $lockups "open output at [$inst getName]"]
    }
  }
}

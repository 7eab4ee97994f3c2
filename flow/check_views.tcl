source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl

set views_dir [env_or VIEWS_DIR $project_dir/build/views]
set def_file $out_dir/final.def
# shapes are written to the nanometre
set tolerance 0.0015
set passed 0
set failed 0

proc verdict {name faults detail} {
  global passed failed
  if {[llength $faults]} {
    incr failed
    set shown [join [lrange $faults 0 4] {; }]
    if {[llength $faults] > 5} {
      append shown " and [expr {[llength $faults] - 5}] more"
    }
    puts "FAIL $name: $shown"
  } else {
    incr passed
    puts "PASS $name: $detail"
  }
}

# A section that cannot be read fails like a mismatch.
proc guarded {name script} {
  if {[catch {uplevel 1 $script} message]} {
    verdict $name [list "not read: $message"] {}
  }
}

proc sides {rects width height} {
  global tolerance
  set found {}
  foreach rect $rects {
    lassign $rect layer x1 y1 x2 y2
    if {$x1 < $tolerance} {
      lappend found west
    }
    if {$x2 > $width - $tolerance} {
      lappend found east
    }
    if {$y1 < $tolerance} {
      lappend found south
    }
    if {$y2 > $height - $tolerance} {
      lappend found north
    }
  }
  if {![llength $found]} {
    return inside
  }
  return [lsort -unique $found]
}

proc shapes {rects} {
  lsort [lmap rect $rects {
    lassign $rect layer x1 y1 x2 y2
    format "%s %.3f %.3f %.3f %.3f" $layer $x1 $y1 $x2 $y2
  }]
}

proc liberty_pins {file} {
  set input [open $file]
  set cell {}
  set pins {}
  set buses {}
  set group {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
      set group [list $kind $name]
    } elseif {[llength $group] && [regexp {^\s*direction\s*:\s*"?(\w+)"?\s*;} $line -> direction]} {
      lassign $group kind name
      if {$kind eq "pin"} {
        dict set pins $name $direction
      } else {
        dict set buses $name $direction
      }
      set group {}
    }
  }
  close $input
  return [list $cell $pins $buses]
}

# arcs of one pin of a Liberty model, as related pin and timing type
proc liberty_arcs {file wanted} {
  set input [open $file]
  set pin {}
  set related {}
  set arcs {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
      set pin $name
    } elseif {$pin ne $wanted} {
      continue
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
      lappend arcs [list $related $type]
    }
  }
  close $input
  return [lsort -unique $arcs]
}

# netlist view
set_thread_count $threads
foreach vt $vt_flavors {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
if {[catch {
  read_verilog $views_dir/$top.v
  link_design $top
} message]} {
  puts "FAIL netlist: not read: $message"
  exit 1
}
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [string map {\\ {}} [$bterm getName]] [string tolower [$bterm getIoType]]
}

# pins of the database
set def_directions {}
set def_uses {}
set def_rects {}
guarded def_pins {
  set input [open $def_file]
  set units 0
  set text {}
  set in_pins 0
  while {[gets $input line] >= 0} {
    if {$in_pins} {
      if {[string match "END PINS*" $line]} {
        break
      }
      append text " " $line
    } elseif {[string match "PINS *" $line]} {
      set in_pins 1
    } else {
      regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
      regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> die_x1 die_y1 die_x2 die_y2
    }
  }
  close $input
  if {!$units || ![info exists die_x2] || !$in_pins} {
    error "no units, rectangular die area or pins in [file tail $def_file]"
  }
  set die_width [expr {double($die_x2 - $die_x1) / $units}]
  set die_height [expr {double($die_y2 - $die_y1) / $units}]

  # Each port lists its shapes before the placement that moves them.
  set tokens [regexp -all -inline {\S+} $text]
  set pending {}
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    switch -- [lindex $tokens $index] {
      - {
        set pin [string map {\\ {}} [lindex $tokens [incr index]]]
        dict set def_uses $pin SIGNAL
        dict set def_rects $pin {}
        set pending {}
      }
      DIRECTION {
        dict set def_directions $pin [string tolower [lindex $tokens [incr index]]]
      }
      USE {
        dict set def_uses $pin [lindex $tokens [incr index]]
      }
      LAYER {
        set layer [lindex $tokens [incr index]]
        set index [lsearch -exact -start $index $tokens (]
        lassign [lrange $tokens $index+1 $index+2] x1 y1
        lassign [lrange $tokens $index+5 $index+6] x2 y2
        lappend pending [list $layer $x1 $y1 $x2 $y2]
        incr index 7
      }
      PLACED - FIXED - COVER {
        lassign [lrange $tokens $index+2 $index+3] x y
        set orient [lindex $tokens $index+5]
        if {$orient ne "N"} {
          error "pin $pin is placed in orientation $orient, which is not read"
        }
        foreach rect $pending {
          lassign $rect layer x1 y1 x2 y2
          dict lappend def_rects $pin [list $layer \
            [expr {double($x + $x1 - $die_x1) / $units}] [expr {double($y + $y1 - $die_y1) / $units}] \
            [expr {double($x + $x2 - $die_x1) / $units}] [expr {double($y + $y2 - $die_y1) / $units}]]
        }
        set pending {}
        incr index 5
      }
    }
  }

  set faults {}
  dict for {pin use} $def_uses {
    if {$use ni {POWER GROUND}} {
      if {![dict exists $ports $pin]} {
        lappend faults "$pin is in the DEF, not in the netlist"
      } elseif {[dict get $ports $pin] ne [dict get $def_directions $pin]} {
        lappend faults "$pin is [dict get $ports $pin] in the netlist, [dict get $def_directions $pin] in the DEF"
      }
    }
  }
  dict for {pin direction} $ports {
    if {![dict exists $def_uses $pin]} {
      lappend faults "$pin is in the netlist, not in the DEF"
    }
  }
  verdict netlist_ports $faults "[dict size $ports] ports of the netlist match the DEF in name and direction"
}

# abstract
guarded lef {
  set input [open $views_dir/$top.lef]
  set text [read $input]
  close $input
  regsub -all -line {#.*$} $text {} text

  set macro {}
  set size {}
  set origin {0 0}
  set section {}
  set lef_directions {}
  set lef_uses {}
  set lef_rects {}
  foreach line [split $text \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
      }
      SIZE {
        set size [list [lindex $words 1] [lindex $words 3]]
      }
      ORIGIN {
        set origin [lrange $words 1 2]
      }
      PIN {
        set section pin
        set pin [lindex $words 1]
        dict set lef_uses $pin SIGNAL
        dict set lef_rects $pin {}
      }
      DIRECTION {
        if {$section eq "pin"} {
          dict set lef_directions $pin [string tolower [lindex $words 1]]
        }
      }
      USE {
        if {$section eq "pin"} {
          dict set lef_uses $pin [lindex $words 1]
        }
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$section eq "pin"} {
          lassign [lrange $words end-3 end] x1 y1 x2 y2
          lassign $origin dx dy
          dict lappend lef_rects $pin [list $layer [expr {$x1 + $dx}] [expr {$y1 + $dy}] \
            [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
        }
      }
      POLYGON {
        if {$section eq "pin"} {
          error "pin $pin has a polygon, which is not read"
        }
      }
      OBS {
        set section obstruction
      }
      END {
        if {$section eq "pin" && [lindex $words 1] eq $pin} {
          set section {}
        } elseif {$section eq "obstruction" && [llength $words] == 1} {
          set section {}
        }
      }
    }
  }
  if {![dict size $lef_rects]} {
    error "no pins in [file tail $top.lef]"
  }

  set outline_ok [expr {$macro eq $top && [llength $size] == 2
    && abs([lindex $size 0] - $die_width) < $tolerance && abs([lindex $size 1] - $die_height) < $tolerance}]
  verdict lef_outline [expr {$outline_ok ? {} : [list "macro '$macro' of [join $size { x }] um, DEF die of $die_width x $die_height um"]}] \
    "$macro of [join $size { x }] um, as the DEF die area"

  set missing {}
  dict for {pin use} $def_uses {
    if {![dict exists $lef_uses $pin]} {
      lappend missing "$pin is not in the abstract"
    }
  }
  dict for {pin use} $lef_uses {
    if {![dict exists $def_uses $pin]} {
      lappend missing "$pin is not in the DEF"
    }
  }
  verdict lef_pins $missing "[dict size $lef_uses] pins, the DEF's own set"

  set common {}
  foreach pin [dict keys $lef_uses] {
    if {[dict exists $def_uses $pin]} {
      lappend common $pin
    }
  }
  set direction_faults {}
  set layer_faults {}
  set side_faults {}
  set shape_faults {}
  set side_counts {}
  foreach pin $common {
    set lef_direction [expr {[dict exists $lef_directions $pin] ? [dict get $lef_directions $pin] : "none"}]
    set def_direction [expr {[dict exists $def_directions $pin] ? [dict get $def_directions $pin] : "none"}]
    if {$lef_direction ne $def_direction} {
      lappend direction_faults "$pin is $lef_direction in the abstract, $def_direction in the DEF"
    }
    set lef_layers [lsort -unique [lmap rect [dict get $lef_rects $pin] {lindex $rect 0}]]
    set def_layers [lsort -unique [lmap rect [dict get $def_rects $pin] {lindex $rect 0}]]
    if {$lef_layers ne $def_layers} {
      lappend layer_faults "$pin is on {$lef_layers} in the abstract, {$def_layers} in the DEF"
    }
    set lef_sides [sides [dict get $lef_rects $pin] [lindex $size 0] [lindex $size 1]]
    set def_sides [sides [dict get $def_rects $pin] $die_width $die_height]
    if {$lef_sides ne $def_sides} {
      lappend side_faults "$pin is on the $lef_sides edge in the abstract, $def_sides in the DEF"
    }
    if {[dict get $def_uses $pin] ni {POWER GROUND}} {
      dict incr side_counts $def_sides
    }
    if {[shapes [dict get $lef_rects $pin]] ne [shapes [dict get $def_rects $pin]]} {
      lappend shape_faults "$pin has other shapes in the abstract than in the DEF"
    }
  }
  verdict lef_directions $direction_faults "[llength $common] pins agree in direction"
  verdict lef_layers $layer_faults "[llength $common] pins agree in layer"
  verdict lef_sides $side_faults "signal pins by edge: [join [lmap {side count} $side_counts {list $side $count}] {, }]"
  verdict lef_shapes $shape_faults "[llength $common] pins have the DEF's shapes"
}

# timing models
# Each corner has a functional model and a shift model.
foreach corner {ss tt ff shift_ss shift_tt shift_ff} {
  guarded liberty_$corner {
    set file $views_dir/${top}_$corner.lib
    lassign [liberty_pins $file] cell pins buses
    set faults {}
    if {$cell ne $top} {
      lappend faults "cell '$cell', not $top"
    }
    dict for {pin direction} $ports {
      if {![dict exists $pins $pin]} {
        lappend faults "$pin is missing"
      } elseif {[dict get $pins $pin] ne $direction} {
        lappend faults "$pin is [dict get $pins $pin], $direction in the netlist"
      }
    }
    dict for {pin direction} $pins {
      if {![dict exists $ports $pin]} {
        lappend faults "$pin is not a port of the netlist"
      }
    }
    dict for {bus direction} $buses {
      foreach {pin port_direction} [dict filter $ports key "$bus\\\[*"] {
        if {$port_direction ne $direction} {
          lappend faults "bus $bus is $direction, its bit $pin $port_direction in the netlist"
          break
        }
      }
    }
    verdict liberty_$corner $faults "[dict size $pins] pins in [dict size $buses] buses and alone match the netlist's ports"
  }
}

# scan enable in the shift models
foreach corner {ss tt ff} {
  guarded scan_enable_$corner {
    set arcs [liberty_arcs $views_dir/${top}_shift_$corner.lib scan_en]
    set faults {}
    foreach clock $scan_clocks {
      foreach type {setup_rising hold_rising} {
        if {[list $clock $type] ni $arcs} {
          lappend faults "scan_en has no $type arc to $clock"
        }
      }
    }
    verdict scan_enable_$corner $faults "scan_en has setup and hold arcs to [join $scan_clocks { and }]"
  }
}

# scan chains
guarded scan_chains {
  set file $views_dir/scan_chains.txt
  set input [open $file]
  set headers {}
  set listed {}
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "chain"} {
      set chain [lindex $words 1]
      dict set headers $chain [lrange $words 6 end]
      dict set listed $chain {}
    } elseif {[string is integer -strict [lindex $words 0]]} {
      dict lappend listed $chain [lrange $words 1 end]
    }
  }
  close $input

  set faults {}
  set lengths {}
  set total_lockups 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $headers $chain]} {
      lappend faults "chain $chain is missing"
      continue
    }
    lassign [walk_chain $chain] elements lockups status
    set length 0
    set remaining 0
    foreach element $elements {
      switch -- [lindex $element 0] {
        flop {
          incr length
          incr remaining
        }
        inverter {
          incr remaining
        }
      }
    }
    set inverters [expr {$remaining - $length}]
    lappend lengths $length
    incr total_lockups $lockups
    set expected [list length $length lockups $lockups inverting [expr {($length + $inverters) % 2}] status $status]
    if {[dict get $headers $chain] ne $expected} {
      lappend faults "chain $chain is listed as {[dict get $headers $chain]}, the netlist gives {$expected}"
    }

    set rows [dict get $listed $chain]
    if {[llength $rows] != [llength $elements]} {
      lappend faults "chain $chain lists [llength $rows] elements, the netlist has [llength $elements]"
    }
    set position 0
    foreach element $elements row $rows {
      if {$element eq "" || $row eq ""} {
        break
      }
      lassign $element kind inst
      if {$kind eq "inverter"} {
        lassign {- -} root gate
      } else {
        lassign [flop_branch $inst] root gate
      }
      set row_expected [list $kind [$inst getName] [[$inst getMaster] getName] $root $gate [expr {$remaining % 2}]]
      if {$row ne $row_expected} {
        lappend faults "chain $chain position $position lists '[join $row]', the netlist gives '[join $row_expected]'"
        break
      }
      if {$kind ne "lockup"} {
        incr remaining -1
      }
      incr position
    }
  }
  if {[dict size $headers] != $chain_count} {
    lappend faults "[dict size $headers] chains listed, $chain_count in the netlist"
  }
  set latches [expr {$total_lockups == 1 ? "latch" : "latches"}]
  verdict scan_chains $faults "$chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops\
    and $total_lockups lockup $latches match the netlist element by element"
}

# constraints of each mode
foreach mode $modes {
  guarded sdc_$mode {
    set file $views_dir/${top}_$mode.sdc
    if {![file exists $file]} {
      error "[file tail $file] is missing"
    }
    with_output_to_variable text {
      set failure [catch {read_sdc -mode $mode $file} message]
    }
    set faults [regexp -all -inline -line {^.*not found.*$} $text]
    if {$failure} {
      lappend faults "reading stopped: $message"
    }
    # Shift is handed off with scan enable free, as sign-off reads it.
    if {$mode eq "shift"} {
      set input [open $file]
      set held [regexp -line {^set_case_analysis .*\mscan_en\M} [read $input]]
      close $input
      if {$held} {
        lappend faults "scan_en is held by case analysis"
      }
    }
    set_mode $mode
    verdict sdc_$mode $faults "[file tail $file] names no object that is missing from the netlist, [llength [all_clocks]] clocks"
  }
}

puts "check_views: $passed passed, $failed failed in [string map [list $project_dir/ {}] $views_dir]"
exit [expr {$failed > 0}]

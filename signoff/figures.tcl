source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/scan_trace.tcl

set stage [env_or FIGURES_STAGE final]
set sources_file [env_or FIGURES_SOURCES $out_dir/power_sources.toml]
set report_dir [env_or FIGURES_REPORTS $out_dir]

# one corner loaded, so that the clock figures are the slow corner's own
set corners ss
open_stage $stage 1 func
read_spef [env_or FIGURES_SPEF $out_dir/$stage.spef]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc figure {name value limit ok} {
  global failed
  if {$ok eq "record"} {
    set verdict RECORD
  } elseif {$ok} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failed
  }
  puts [format "FIGURE %-26s %-14s limit %-18s %s" $name $value $limit $verdict]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc physical_only {master} {
  global fill_cells tap_cell
  set name [$master getName]
  return [expr {[lsearch -exact $fill_cells $name] >= 0 || $name eq $tap_cell}]
}

# utilization
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[lsearch -exact $fill_cells [$master getName]] >= 0} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[physical_only $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
figure utilization_pct [format %.2f $utilization] "53 +/- 1" [expr {abs($utilization - 53.0) <= 1.0}]
set routed_area [expr {$cell_area + $macro_area}]
figure routed_area_um2 [format %.0f $routed_area] none record
figure core_height_at_target_um [format %.2f [core_height_for $routed_area]] none record

# threshold flavors
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
figure slvt_share_pct [format %.2f $slvt_share] "<= 32" [expr {$slvt_share <= 32.0}]

# scan chains
set lengths {}
set broken {}
set lockup_total 0
set unlatched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [walk_chain $chain] elements lockups status
  set length 0
  set previous {}
  incr lockup_total $lockups
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "lockup"} {
      set previous {}
    } elseif {$kind eq "flop"} {
      incr length
      set branch [flop_branch $inst]
      if {$previous ne "" && $branch ne $previous} {
        incr unlatched
      }
      set previous $branch
    }
  }
  if {$status ne "ok"} {
    lappend broken $chain
  }
  lappend lengths $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
figure scan_chains [llength $lengths] "16 unbroken" [expr {[llength $lengths] == 16 && ![llength $broken]}]
figure scan_length_spread $spread "<= 2" [expr {$spread <= 2}]
figure scan_length_range "[tcl::mathfunc::min {*}$lengths]-[tcl::mathfunc::max {*}$lengths]" "none" record
figure scan_lockups "$lockup_total, $unlatched unlatched" "a latch at every branch change" [expr {$unlatched == 0}]

# clock skew and insertion delay at SS
# report text is parsed, so a line that does not read as expected fails the figure.
set scene func_ss
foreach clock {clk clk_ring tck} {
  set report_file $report_dir/figures_$clock.rpt
  report_clock_skew -clock $clock -scenes $scene -digits 2 > $report_file
  report_clock_latency -clock $clock -scenes $scene -digits 2 >> $report_file
  set text [read [set channel [open $report_file]]]
  close $channel
  # the skew report adds the clock uncertainty, which is taken out again
  if {[regexp -line {^\s*(-?[0-9.]+)\s+setup skew} $text -> skew] &&
      [regexp -line {^\s*(-?[0-9.]+)\s+clock uncertainty} $text -> uncertainty]} {
    figure clock_skew_${clock}_ps [format %.1f [expr {$skew - $uncertainty}]] none record
  } else {
    figure clock_skew_${clock}_ps unread none 0
  }
  if {[regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $text -> earliest latest]} {
    figure clock_latency_${clock}_ps "$earliest-$latest" none record
  } else {
    figure clock_latency_${clock}_ps unread none 0
  }
}

# hold buffers
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}
figure hold_buffers $hold_buffers none record

# register arrival spread by domain
# Every flop of the clock counts, behind a clock gate or not, so the timer's
# clocked pins are held against the flops that the netlist traces to its port.
set spread_limits [list clk $register_spread_limit]
set traced [dict create]
foreach inst [$block getInsts] {
  set clock_pin [pin_of $inst CLK]
  set master [[$inst getMaster] getName]
  if {$clock_pin eq "" || !([string match DFF* $master] || [string match SDF* $master])} {
    continue
  }
  lassign [flop_branch $inst] root gate
  dict incr traced $root,[expr {$gate eq "-" ? "free" : "gated"}]
}
foreach clock {clk clk_ring tck} {
  set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"]
  set gated 0
  foreach pin $pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[lindex [flop_branch $inst] 1] ne "-"} {
      incr gated
    }
  }
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -rise_clock $clock -edge_triggered] -filter "name == CLK"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set expected_gated [expr {[dict exists $traced $clock,gated] ? [dict get $traced $clock,gated] : 0}]
  set expected [expr {$expected_gated + ([dict exists $traced $clock,free] ? [dict get $traced $clock,free] : 0)}]
  figure register_pins_$clock "[llength $pins], $gated gated" "$expected, $expected_gated gated" \
    [expr {[llength $pins] == $expected && $gated == $expected_gated}]
  if {![llength $arrivals]} {
    figure register_spread_${clock}_ps unread none 0
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  if {[dict exists $spread_limits $clock]} {
    set limit [dict get $spread_limits $clock]
    figure register_spread_${clock}_ps [format %.1f $spread] "<= $limit" [expr {$spread <= $limit}]
  } else {
    figure register_spread_${clock}_ps [format %.1f $spread] none record
  }
}

# macro clock lead over the registers that launch into the macro and
# capture from it
set leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set registers [concat \
    [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells -flat] \
    [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells -flat]]
  set arrivals {}
  foreach register $registers {
    set pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
    if {[llength $pin]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    figure macro_lead_[$inst getName] unread none 0
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  lappend leads [expr {$mean - [get_property [get_pins -of_objects $cell -filter "name == clk"] arrival_max_rise]}]
}
if {[llength $leads]} {
  set earliest [tcl::mathfunc::min {*}$leads]
  set latest [tcl::mathfunc::max {*}$leads]
  figure macro_lead_ps [format "%.1f-%.1f" $earliest $latest] "$macro_lead_window" \
    [expr {$earliest >= [lindex $macro_lead_window 0] && $latest <= [lindex $macro_lead_window 1]}]
}

# bump sources for the IR analysis
proc m9_boxes {net} {
  set m9 [[ord::get_db_tech] findLayer M9]
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m9} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

set lattice_pitch 50.0
set square 16.0
lassign $bump_origin origin_x origin_y
set points {}
set unread {}
if {[catch {open $sources_file} channel]} {
  lappend unread "cannot open $sources_file"
} else {
  set supply ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#.*)?$} $line] || $line eq "\[power\]"} {
      continue
    } elseif {[regexp {^sources\.(\w+)\s*=\s*\[$} $line -> supply]} {
      continue
    } elseif {[regexp {^\s*\[\s*"(\w+)",\s*(-?[0-9.]+),\s*(-?[0-9.]+)\s*\],?$} $line -> layer x y] && $supply ne ""} {
      lappend points [list $supply $layer $x $y]
    } elseif {[regexp {^\]$} $line]} {
      set supply ""
    } else {
      lappend unread $line
    }
  }
  close $channel
}

set faults $unread
set parity_supply [dict create]
set fed [dict create]
set boxes [dict create]
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  dict set boxes $supply [expr {$net eq "NULL" ? {} : [m9_boxes $net]}]
}
foreach point $points {
  lassign $point supply layer x y
  if {![dict exists $boxes $supply]} {
    lappend faults "source on unknown net $supply"
    continue
  }
  set column [expr {round(($x - $origin_x) / $lattice_pitch)}]
  set row [expr {round(($y - $origin_y) / $lattice_pitch)}]
  set bump_x [expr {$origin_x + $column * $lattice_pitch}]
  set bump_y [expr {$origin_y + $row * $lattice_pitch}]
  if {abs($x - $bump_x) > $square / 2 + 1e-6 || abs($y - $bump_y) > $square / 2 + 1e-6} {
    lappend faults "$supply source at $x $y is outside every bump square"
    continue
  }
  set parity [expr {($column + $row) % 2}]
  if {[dict exists $parity_supply $parity] && [dict get $parity_supply $parity] ne $supply} {
    lappend faults "$supply source at $x $y breaks the checkerboard"
  }
  dict set parity_supply $parity $supply
  dict set fed $column,$row $supply
  set on_strap 0
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach box [dict get $boxes $supply] {
    lassign $box x1 y1 x2 y2
    if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
      set on_strap 1
      break
    }
  }
  if {$layer ne "M9" || !$on_strap} {
    lappend faults "$supply source at $x $y is not on an M9 strap of $supply"
  }
}
if {[dict size $parity_supply] != 2} {
  lappend faults "sources of [dict size $parity_supply] supplies, 2 expected"
}

# every bump square that holds a strap of its own supply must feed it
set die [$block getDieArea]
set missing 0
if {[dict size $parity_supply] == 2} {
  for {set column 0} {$origin_x + $column * $lattice_pitch <= [microns [$die xMax]]} {incr column} {
    for {set row 0} {$origin_y + $row * $lattice_pitch <= [microns [$die yMax]]} {incr row} {
      set supply [dict get $parity_supply [expr {($column + $row) % 2}]]
      set left [expr {round(($origin_x + $column * $lattice_pitch - $square / 2) * $dbu)}]
      set right [expr {round(($origin_x + $column * $lattice_pitch + $square / 2) * $dbu)}]
      set bottom [expr {round(($origin_y + $row * $lattice_pitch - $square / 2) * $dbu)}]
      set top [expr {round(($origin_y + $row * $lattice_pitch + $square / 2) * $dbu)}]
      foreach box [dict get $boxes $supply] {
        lassign $box x1 y1 x2 y2
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom && ![dict exists $fed $column,$row]} {
          lappend faults "$supply bump at column $column row $row has no source"
          incr missing
          break
        }
      }
    }
  }
}
set bump_counts {}
foreach supply {VDD VSS} {
  set count 0
  dict for {place fed_supply} $fed {
    if {$fed_supply eq $supply} {
      incr count
    }
  }
  lappend bump_counts "$supply $count"
}
figure ir_source_points [llength $points] "on M9 in square" [expr {[llength $points] > 0 && ![llength $faults]}]
figure ir_source_bumps [join $bump_counts " "] "checkerboard" [expr {![llength $faults]}]
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}

if {$failed} {
  error "figures: $failed figures failed on $stage"
}
puts "figures: every figure with a limit passed on $stage"

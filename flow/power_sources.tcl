source [file join [file dirname [info script]] settings.tcl]

set stage [env_or SOURCES_STAGE pdn]
set output [env_or SOURCES_FILE $out_dir/power_sources.toml]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_db $out_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]

# M9 straps of a supply
proc m9_boxes {net} {
  global m9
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
  return [lsort -unique $boxes]
}

# checkerboard bump lattice
# each strap of the bump's supply inside its square gets points 4 um apart.
set half [expr {$bump_size / 2}]
lassign $bump_origin origin_x origin_y
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
for {set column 0} {$origin_x + $column * $bump_pitch <= $width} {incr column} {
  for {set row 0} {$origin_y + $row * $bump_pitch <= $height} {incr row} {
    set x [expr {$origin_x + $column * $bump_pitch}]
    set y [expr {$origin_y + $row * $bump_pitch}]
    set supply [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set left [expr {round(($x - $half) * $dbu)}]
    set right [expr {round(($x + $half) * $dbu)}]
    set lower [expr {max(($y - $half) * $dbu, [$die yMin])}]
    set upper [expr {min(($y + $half) * $dbu, [$die yMax])}]
    set points {}
    foreach box [m9_boxes [$block findNet $supply]] {
      lassign $box x1 y1 x2 y2
      set centre [expr {($x1 + $x2) / 2}]
      if {$centre < $left || $centre > $right} {
        continue
      }
      for {set point [expr {$y - $half + 2}]} {$point < $y + $half} {set point [expr {$point + 4}]} {
        set point_dbu [expr {round($point * $dbu)}]
        if {$point_dbu >= max($y1, $lower) && $point_dbu <= min($y2, $upper)} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$centre / double($dbu)}] $point]
        }
      }
    }
    if {[llength $points]} {
      dict incr bumps $supply
      dict lappend sources $supply {*}$points
    }
  }
}

set file [open $output w]
puts $file "# bump sources of $top, written by flow/power_sources.tcl from $stage.odb"
puts $file [format "# %d VDD and %d VSS bumps on a %.0f um lattice from (%.1f, %.1f), %.0f um squares" \
  [dict get $bumps VDD] [dict get $bumps VSS] $bump_pitch $origin_x $origin_y $bump_size]
puts $file "\[power\]"
foreach supply {VDD VSS} {
  puts $file "sources.$supply = \["
  puts $file "  [join [dict get $sources $supply] ",\n  "]"
  puts $file "\]"
}
close $file
puts "power_sources: [dict get $bumps VDD] VDD bumps with [llength [dict get $sources VDD]] points, [dict get $bumps VSS] VSS bumps with [llength [dict get $sources VSS]] points, in $output"

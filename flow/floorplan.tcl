source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
read_libraries
read_verilog $netlist
link_design $top
read_modes 0

# die and core
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# rows and sites round the core down
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_margin}]
set core_height [expr {$core_top - $core_margin}]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc nearest_track {grid axis coord} {
  if {$axis eq "x"} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  lassign $pattern origin count step
  set index [expr {round(double($coord - $origin) / $step)}]
  return [expr {$origin + $index * $step}]
}

# a macro is shifted after placing until its first address pin is on an M4
# track and under an M5 track, which mirrored copies miss otherwise.
proc place_on_track {inst x y orient} {
  global dbu block tech
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set pin_box [[$inst findITerm addr_in\[0\]] getBBox]
  set center_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set center_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set m4_grid [$block findTrackGrid [$tech findLayer M4]]
  set m5_grid [$block findTrackGrid [$tech findLayer M5]]
  set dx [expr {[nearest_track $m5_grid x $center_x] - $center_x}]
  set dy [expr {[nearest_track $m4_grid y $center_y] - $center_y}]
  set step_x [lindex [$m5_grid getGridPatternX 0] 2]
  set step_y [lindex [$m4_grid getGridPatternY 0] 2]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  while {[$box xMin] + $dx < [$core xMin]} {
    incr dx $step_x
  }
  while {[$box xMax] + $dx > [$core xMax]} {
    incr dx -$step_x
  }
  while {[$box yMin] + $dy < [$core yMin]} {
    incr dy $step_y
  }
  while {[$box yMax] + $dy > [$core yMax]} {
    incr dy -$step_y
  }
  set location [$inst getLocation]
  $inst setLocation [expr {[lindex $location 0] + $dx}] [expr {[lindex $location 1] + $dy}]
  $inst setPlacementStatus FIRM
}

# window rows
set window_master [[find_macro *u_win_l0_b0*] getMaster]
set window_width [expr {[$window_master getWidth] / double($dbu)}]
set window_height [expr {[$window_master getHeight] / double($dbu)}]
set band_period [expr {$core_width / $band_count}]

# the channel width follows from the band period, so that both channels of a
# row are centred in gaps between the M7 bands.
set channel [expr {2 * $band_period - 2 * $window_width}]
set column_x [list $core_margin \
  [expr {$core_margin + $window_width + $channel}] \
  [expr {$core_margin + 2 * $window_width + $channel + $macro_gap}] \
  [expr {$core_margin + 3 * $window_width + 2 * $channel + $macro_gap}]]
set row_end [expr {$core_margin + 4 * $window_width + 2 * $channel + $macro_gap}]
set north_y [expr {$core_top - $window_height}]
set south_y $core_margin
foreach bank {0 1 2 3} north_orient {MY R0 MY R0} south_orient {R180 MX R180 MX} {
  set x [lindex $column_x $bank]
  place_on_track [find_macro *u_win_l0_b${bank}*] $x $north_y $north_orient
  place_on_track [find_macro *u_win_l1_b${bank}*] $x $south_y $south_orient
}

# target between the rows
set target_y [expr {$core_margin + ($core_height - $window_height) / 2}]
place_on_track [find_macro *u_tgt*] [expr {$row_end + $target_gap}] $target_y R0

# current block and parameter macros under the job pins
set current [find_macro *u_cur_0*]
set current_width [expr {[[$current getMaster] getWidth] / double($dbu)}]
set current_height [expr {[[$current getMaster] getHeight] / double($dbu)}]
set current_x [expr {$row_end + $northeast_channel}]
place_on_track $current $current_x [expr {$core_top - $current_height}] R0
place_on_track [find_macro *u_cur_1*] $current_x [expr {$core_top - 2 * $current_height - $macro_gap}] R0
set parameter [find_macro *u_prm*]
set parameter_height [expr {[[$parameter getMaster] getHeight] / double($dbu)}]
set parameter_x [expr {$current_x + $current_width + $northeast_channel}]
place_on_track $parameter $parameter_x [expr {$core_top - $parameter_height}] R0

# rows and taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo_x -halo_width_y $macro_halo

# M7 bands for the buses of the top
set band_width [expr {$band_period * $band_share}]
set m7 [$tech findLayer M7]
for {set band 0} {$band < $band_count} {incr band} {
  set left [expr {$core_margin + ($band + 0.5) * $band_period - $band_width / 2}]
  odb::dbObstruction_create $block $m7 \
    [expr {round($left * $dbu)}] 0 \
    [expr {round(($left + $band_width) * $dbu)}] [expr {round($die_top * $dbu)}]
}

# port pins
# A grade that drops in for another release takes that release's pins, as
# shapes, layers and places, from its floorplan DEF.
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins
  set copied 0
  foreach entry [split $pins ";"] {
    if {![regexp {^\s*- (\S+) .*LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*(PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} \
        $entry -> name layer x1 y1 x2 y2 status x y]} {
      continue
    }
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
      error "floorplan: pin $name of $def_file is no port of the design"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr copied
  }
  set ports [llength [$block getBTerms]]
  if {$copied != $ports} {
    error "floorplan: $copied pins copied from $def_file for $ports ports"
  }
  puts "floorplan: $copied pins copied from $def_file"
}

if {$pin_source ne ""} {
  copy_pins $pin_source
} else {
  set middle_bottom [expr {$south_y + $window_height + $macro_halo}]
  set middle_top [expr {$north_y - $macro_halo}]
  set east_start [expr {$row_end + $pin_edge_margin}]
  set east_end [expr {$die_right - $pin_edge_margin}]
  set_io_pin_constraint -pin_names [get_ports win_*] -region left:$middle_bottom-$middle_top
  set_io_pin_constraint -pin_names [get_ports job_*] -region top:$east_start-$east_end
  set_io_pin_constraint -pin_names [get_ports res_*] \
    -region right:$pin_edge_margin-[expr {$die_top - $pin_edge_margin}]

  # clock pin at the west end of the south span
  place_pin -pin_name clk -layer $pin_layer_vertical -location [list $east_start 0] \
    -force_to_die_boundary
  set south_ports [get_ports {ring_* tck tms tdi tdo trst_n scan_* rst_n clk_ring rst_ring_n}]
  set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$east_start + 2}]-$east_end
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_edge_margin
}

save_stage floorplan 1
puts "floorplan: core ${core_width} x ${core_height} um, channel [format %.2f $channel] um, band period [format %.2f $band_period] um"

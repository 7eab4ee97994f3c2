source [file join [file dirname [info script]] settings.tcl]

open_stage floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and lower straps
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513

# M7 pairs in the band gaps
# offsets are taken modulo the band period to reach the half gaps at both
# edges of the core.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set band_period [expr {([$core xMax] - [$core xMin]) / double($dbu) / $band_count}]
set gap [expr {2 * $band_period / 3}]
set m7_spacing 0.4
set pair_width [expr {2 * $m7_width + $m7_spacing}]
for {set pair 0} {$pair < $m7_pairs} {incr pair} {
  set centre [expr {$band_period + ($pair + 0.5) * $gap / $m7_pairs - $gap / 2}]
  set offset [expr {fmod($centre - $pair_width / 2 + $band_period, $band_period)}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $band_period -offset $offset -starts_with POWER
}

# M8 and M9 mesh
# straps are centred a quarter pitch either side of each bump column and row,
# so every bump square holds three straps of each supply. The offset places
# a strap's centre, not its edge.
# M8 may be wider than M9, up to the layer's maximum width.
lassign $bump_origin origin_x origin_y
set offset_x [expr {fmod($origin_x - $mesh_pitch / 4 - $core_margin + 8 * $mesh_pitch, $mesh_pitch)}]
set offset_y [expr {fmod($origin_y - $mesh_pitch / 4 - $core_margin + 8 * $mesh_pitch, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$mesh_pitch / 2 - $m8_width}] \
  -pitch $mesh_pitch -offset $offset_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $offset_x -starts_with POWER

# via stacks
# the default cut arrays break the cut spacing rules on V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro pin connections
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# current-block macros
# Their column lies under M7 band 4, where no M7 strap may stand, so their
# supply comes through the M6 straps between the M7 pairs on either side of
# the band. Extra M6 straps of each supply, one between each pair of core
# straps, run over the column from the pair west of the band to the pair
# east of it, and a grid of the existing wires joins them to the M5 straps
# and the M7 pairs that they cross.
if {$current_block_grid} {
  pdngen -reset
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set m7 [[ord::get_db_tech] findLayer M7]
  set insts [lmap name $current_block_insts {$block findInst $name}]
  set column_west [tcl::mathfunc::min {*}[lmap inst $insts {expr {[[$inst getBBox] xMin]}}]]
  set column_east [tcl::mathfunc::max {*}[lmap inst $insts {expr {[[$inst getBBox] xMax]}}]]
  set column_south [tcl::mathfunc::min {*}[lmap inst $insts {expr {[[$inst getBBox] yMin]}}]]
  set column_north [tcl::mathfunc::max {*}[lmap inst $insts {expr {[[$inst getBBox] yMax]}}]]
  set core_m6 {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    # the nearest M7 strap of this net west and east of the column
    set west_edge {}
    set east_edge {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      if {[$box xMax] <= $column_west && ($west_edge eq "" || [$box xMin] > $west_edge)} {
        set west_edge [$box xMin]
      }
      if {[$box xMin] >= $column_east && ($east_edge eq "" || [$box xMax] < $east_edge)} {
        set east_edge [$box xMax]
      }
    }
    if {$west_edge eq "" || $east_edge eq ""} {
      error "current-block grid: no M7 strap of $net_name beside the column"
    }
    dict set edges $net_name [list $west_edge $east_edge]
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box xMin] < $column_west && [$box xMax] > $column_east} {
        lappend core_m6 [list $net_name [$box yMin] [$box yMax]]
      }
    }
  }
  # A new strap stands half a core pitch from each core strap of its net,
  # moved away from the other supply's new strap so that the two keep the
  # gap between them.
  set width [expr {round($current_block_m6_width * $dbu)}]
  set shift [expr {round($m6_pitch * $dbu / 2)}]
  set gap [expr {round($current_block_m6_gap * $dbu)}]
  set added 0
  foreach strap $core_m6 {
    lassign $strap net_name y0 y1
    set centre [expr {($y0 + $y1) / 2}]
    set nearest {}
    foreach other $core_m6 {
      lassign $other other_net other_y0 other_y1
      set other_centre [expr {($other_y0 + $other_y1) / 2}]
      if {$other_net ne $net_name && ($nearest eq "" || abs($other_centre - $centre) < abs($nearest - $centre))} {
        set nearest $other_centre
      }
    }
    set apart [expr {($width + $gap - abs($nearest - $centre)) / 2}]
    set centre [expr {$centre + $shift + ($centre > $nearest ? $apart : -$apart)}]
    if {$centre < $column_south || $centre > $column_north} continue
    lassign [dict get $edges $net_name] x0 x1
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $swire $m6 $x0 [expr {$centre - $width / 2}] $x1 [expr {$centre + $width / 2}] STRIPE
    incr added
  }
  puts "current-block grid: $added M6 straps of [format %.3f $current_block_m6_width] um"
  define_pdn_grid -name current_blocks -existing
  add_pdn_connect -grid current_blocks -layers {M5 M6}
  add_pdn_connect -grid current_blocks -layers {M6 M7} -cut_pitch 0.078
  pdngen
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn 1

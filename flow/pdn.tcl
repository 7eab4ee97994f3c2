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

# current-block macros
# Their column lies under an M7 band, where no via stack may stand, so
# their supply reaches them through M6 from the pairs beside the band. A
# grid of their own, reaching past the band's edges, gives them closer
# and wider M5 and M6 straps, joined to the M7 pairs where they cross.
if {$current_block_grid} {
  define_pdn_grid -name current_blocks -macro -instances {u_cur_[01]\.u_mem} -halo $current_block_halo
  add_pdn_stripe -grid current_blocks -layer M5 -width $current_block_m5_width -pitch $current_block_pitch \
    -offset [expr {$current_block_pitch / 4}]
  add_pdn_stripe -grid current_blocks -layer M6 -width $current_block_m6_width -pitch $current_block_pitch \
    -offset [expr {$current_block_pitch / 4}]
  add_pdn_connect -grid current_blocks -layers {M4 M5}
  add_pdn_connect -grid current_blocks -layers {M5 M6}
  add_pdn_connect -grid current_blocks -layers {M6 M7} -cut_pitch 0.078
}

# macro pin connections
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn 1

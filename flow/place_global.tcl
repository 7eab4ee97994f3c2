source [file join [file dirname [info script]] settings.tcl]

open_stage scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# channel mouths
# Cells in front of each window channel are thinned for global placement
# only, so that the window buses have room to leave the channel. The
# blockages are removed afterwards, because detailed placement rejects the
# taps that stand under them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window_boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_win_l([01])_b([0-3])\.} [$inst getName] -> list bank]} {
    dict set window_boxes $list$bank [$inst getBBox]
  }
}
set mouths {}
foreach list {0 1} {
  foreach {west_bank east_bank} {0 1 2 3} {
    set west [dict get $window_boxes $list$west_bank]
    set east [dict get $window_boxes $list$east_bank]
    set left [expr {([$west xMin] + [$west xMax]) / 2.0 / $dbu}]
    set right [expr {([$east xMin] + [$east xMax]) / 2.0 / $dbu}]
    if {$list == 0} {
      set top [expr {[$west yMin] / double($dbu)}]
      set bottom [expr {$top - $mouth_depth}]
      set channel [list $left $top $right [expr {[$west yMax] / double($dbu)}]]
    } else {
      set bottom [expr {[$west yMax] / double($dbu)}]
      set top [expr {$bottom + $mouth_depth}]
      set channel [list $left [expr {[$west yMin] / double($dbu)}] $right $bottom]
    }
    if {$channel_thinning} {
      lappend mouths [create_blockage -region $channel -max_density $channel_density]
    }
    lappend mouths [create_blockage -region [list $left $bottom $right $top] -max_density $mouth_density]
  }
}

# fill corridor
# The shared window write bus leaves its drivers beside the fill unit and
# runs south to the first channel of the list 1 row along the east side of
# M7 band 0, where global routing overflowed. Cells along that run are
# thinned like the mouths.
set band_period [expr {[[$block getCoreArea] dx] / double($dbu) / $band_count}]
set corridor_left [expr {$core_margin + $band_period * (0.5 + $band_share / 2)}]
set south_top [expr {[[dict get $window_boxes 10] yMax] / double($dbu) + $mouth_depth}]
set north_bottom [expr {[[dict get $window_boxes 00] yMin] / double($dbu) - $mouth_depth}]
lappend mouths [create_blockage -region [list $corridor_left $south_top \
  [expr {$corridor_left + $corridor_width}] $north_bottom] -max_density $mouth_density]

global_placement -timing_driven -routability_driven -density $place_density \
  -routability_target_rc_metric $place_routing_target \
  -pad_left $cell_padding -pad_right $cell_padding

foreach blockage $mouths {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage place_global 1

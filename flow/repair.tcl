source [file join [file dirname [info script]] settings.tcl]

open_stage cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_cells

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew

# SLVT cell share
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "repair: %d cells, %d SLVT (%.1f%%, limit %.0f%%)" $cells $slvt \
  [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_limit}]]
if {$slvt > $slvt_share_limit * $cells} {
  error "repair: SLVT share over its limit"
}
save_stage repair 1

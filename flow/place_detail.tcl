source [file join [file dirname [info script]] settings.tcl]

open_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# the fanout limit has scan_en, which reaches every scan flop, built as a
# buffer tree.
set_max_fanout $max_fanout [current_design]

# port buffers
# Every port that switches meets a buffer of its own, not the logic behind it.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_tie_fanout [lindex $tie_cells 0]/H
repair_tie_fanout [lindex $tie_cells 1]/L
repair_design

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_net [get_nets scan_en]
save_stage place_detail 1

source [file join [file dirname [info script]] settings.tcl]

open_stage scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage place_global 1

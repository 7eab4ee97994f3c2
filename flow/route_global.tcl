source [file join [file dirname [info script]] settings.tcl]

open_stage repair 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
# M5 to M7 carry no cell pins and are filled closer to their tracks by the
# detailed router, so less of them is held back here. The placer keeps the
# common figure.
set_global_routing_layer_adjustment $upper_layers $upper_adjustment

# reports of an earlier run would read as overflow of this one
file delete $out_dir/congestion.rpt $out_dir/congestion_repair.rpt
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# repair on global routes
global_route -start_incremental
repair_design
repair_setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_overflow route_global $out_dir/congestion_repair.rpt 1
check_slvt_share route_global
save_stage route_global

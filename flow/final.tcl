source [file join [file dirname [info script]] settings.tcl]

open_stage eco 1

filler_placement $fill_cells
global_connect
check_placement

# database and DEF are written before extraction, which drops the router's
# patches.
check_slvt_share final
save_stage final 1
write_verilog $out_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

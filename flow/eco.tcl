source [file join [file dirname [info script]] settings.tcl]

# hold repair on the routed block
# The repair on global routes keeps a hold margin on estimated wires, and
# some ends lose it once the wires are drawn. Here the routed block is
# timed with its extracted parasitics, the ends short of the margin get
# delay cells, and only the nets that changed are routed again.
open_stage clock_balance 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# the extraction is read after the incremental route begins, which would
# otherwise time the block on its global routes
# a report of an earlier run would read as overflow of this one
file delete $out_dir/congestion_eco.rpt
prepare_incremental_route
global_route -start_incremental
read_spef $out_dir/clock_balance.spef
report_worst_slack -min
report_tns -min
unset_dont_use $hold_cells
set masters [placed_masters]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent 5
set_dont_use $hold_cells

# slew and load on the nets of the mode registers
# Each mode holds the test-mode registers by case analysis, so the timer gives
# the trees of their outputs no slew, and no repair sees them. A mode of its
# own reads the functional constraints with those registers free, and the
# nets that break a slew or load limit there, with a margin, are repaired.
if {$eco_unheld_repair} {
  read_sdc -mode unheld $sdc_dir/func.sdc
  define_scene unheld_ss -mode unheld -liberty $corner_files(ss)
  set_mode unheld
  # a scene defined after the extraction was read has none of its own
  read_spef $out_dir/clock_balance.spef
  set_propagated_clock [all_clocks]
  foreach register $held_registers {
    unset_case_analysis [register_output $register]
  }
  report_check_types -max_slew -max_capacitance -violators -scenes unheld_ss
  repair_design -slew_margin $eco_unheld_slew_margin -cap_margin $eco_unheld_slew_margin
  report_check_types -max_slew -max_capacitance -violators -scenes unheld_ss
  set_mode [lindex $modes 0]
}
check_slvt_share eco
set_placement_padding -global -left $cell_padding -right $cell_padding
legalize_changed $masters
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt
report_overflow eco $out_dir/congestion_eco.rpt 1

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/eco_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1

save_stage eco 1

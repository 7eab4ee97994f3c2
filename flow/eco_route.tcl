source [file join [file dirname [info script]] settings.tcl]

# detailed routing of the nets that the functional ECO changed
open_stage functional_eco 1
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

set report $out_dir/eco_route_drc.rpt
file delete $report
detailed_route -output_drc $report \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $report]} {
  set channel [open $report]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "eco_route: $violations routing violations"
if {$violations} {
  error "eco_route: detailed routing ends with $violations violations"
}
save_stage eco_route

# parasitics for the repair of the next stage, extracted after the database
# is saved because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco_route.spef

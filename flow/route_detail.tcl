source [file join [file dirname [info script]] settings.tcl]

# detailed routing starts only from a global route without overflow, or
# from no more overflowed edges than the open item on it names
# (route_overflow_listed in the settings, listed in signoff/pending). Any
# edge beyond that stops the stage.
set report $out_dir/congestion_repair.rpt
if {[file exists $report]} {
  set channel [open $report]
  set overflowed [regexp -all {violation type} [read $channel]]
  close $channel
  if {$overflowed > $route_overflow_listed} {
    error "route_detail: the global route after repair has $overflowed overflowed gcell edges, $route_overflow_listed listed as open"
  }
  if {$overflowed} {
    puts "route_detail: OPEN ITEM starting from $overflowed overflowed gcell edges of global route (listed as open, limit 0)"
  }
}

open_stage route_global 1
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -output_drc $out_dir/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1

save_stage route_detail 1

# parasitics for the hold repair of the next stage, extracted after the
# database is saved because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/route_detail.spef

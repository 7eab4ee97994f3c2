source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl
source $flow_dir/clock_sizing.tcl

# clock balance on the routed block
# Routing moves the register arrivals of the core clock by up to 25 ps against
# the estimates that the tree was balanced on. Here the routed block is timed
# on its extraction, and tree cells above the earliest and the latest register
# are resized while the spread falls. Only the functional mode at SS is
# loaded, which keeps each trial to a fraction of a second.
set corners ss
open_stage route_detail 1 func
set_routing_layers -signal $signal_layers -clock $clock_layers
# a report of an earlier run would read as overflow of this one
file delete $out_dir/congestion_balance.rpt
prepare_incremental_route
global_route -start_incremental
read_spef $out_dir/route_detail.spef

set root [lindex $scan_clocks 0]
set masters [placed_masters]
lassign [balance_registers $root] before after changed
puts [format "clock_balance: %s register spread %.1f ps, %.1f ps after resizing %d tree cells" \
  $root $before $after [dict size $changed]]
dict for {name master} $changed {
  puts "clock_balance: $name to $master"
}

# The nets of resized cells are routed again. Those of the tree's
# non-default rule may take the default rule instead, because among the
# routed wires the wider rule may not fit.
if {$clock_balance_default_rule} {
  set block [ord::get_db_block]
  set ruled 0
  dict for {name master} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
      }
    }
  }
  puts "clock_balance: $ruled nets of resized cells take the default rule"
}

set_placement_padding -global -left $cell_padding -right $cell_padding
legalize_changed $masters
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/congestion_balance.rpt
report_overflow clock_balance $out_dir/congestion_balance.rpt 1

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/balance_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1

save_stage clock_balance 1

# parasitics for the hold repair of the next stage, extracted after the
# database is saved because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/clock_balance.spef
read_spef $out_dir/clock_balance.spef
lassign [register_extremes [dict keys [register_ancestors $root]]] spread earliest latest
puts [format "clock_balance: %s register spread %.1f ps once routed again (%.1f to %.1f ps)" $root $spread $earliest $latest]

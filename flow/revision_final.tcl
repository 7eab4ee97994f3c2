source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl

open_stage eco_repair 1
global_connect
check_placement

# database and DEF are written before extraction, which drops the router's
# patches
save_stage final 1
write_verilog $out_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef

proc file_lines {file} {
  set channel [open $file]
  set lines [lsearch -all -inline -not -exact [split [read $channel] \n] {}]
  close $channel
  return $lines
}

proc count_matches {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all $pattern [read $channel]]
  close $channel
  return $count
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [walk_chain $chain] elements lockups status
  if {$status ne "ok"} {
    error "revision_final: chain $chain: $status"
  }
  lappend lengths [llength [lsearch -all -index 0 $elements flop]]
}

set spares [file_lines $out_dir/spare_use.txt]
puts "revision_final: [llength $spares] spare cells in use"
foreach line $spares {
  puts "revision_final:   $line"
}
puts "revision_final: [llength [file_lines $out_dir/rewired.txt]] pins rewired (rewired.txt)"
puts "revision_final: [llength [file_lines $out_dir/rerouted_functional_eco.txt]] nets routed again"
puts "revision_final: global route overflow [count_matches $out_dir/congestion_functional_eco.rpt {violation type}] gcell edges"
puts "revision_final: routing violations [count_matches $out_dir/eco_route_drc.rpt {violation type}]"
puts "revision_final: chain lengths [lsort -integer -unique $lengths] ($lengths)"
puts "revision_final: worst slack in ps, start and revision, and of the paths through the spare cells in use"
foreach line [file_lines $out_dir/timing.txt] {
  puts "revision_final:   $line"
}

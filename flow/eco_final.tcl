source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl

open_stage eco_repair 1
set block [ord::get_db_block]
global_connect
check_placement

# database and DEF are written before extraction, which drops the router's
# patches
save_stage final 1
write_verilog $out_dir/final.v

proc plain {name} {
  return [string map {\\ {}} $name]
}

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

# fill cells displaced by the ECO
# The frozen comparison leaves fill out, so these are listed here instead.
set removed {}
foreach stage {functional_eco eco_repair} {
  lappend removed {*}[file_lines $out_dir/removed_fill_$stage.txt]
}
set channel [open $out_dir/removed_fill.txt w]
puts $channel [join $removed \n]
close $channel
set refilled 0
foreach inst [$block getInsts] {
  if {[string match ECO_*FILLER_* [$inst getName]]} {
    incr refilled
  }
}

# cells added by kind
set new_cells {}
set kinds [dict create]
foreach stage {functional_eco eco_repair} {
  foreach line [file_lines $out_dir/cells_$stage.txt] {
    lassign $line name master
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "eco_final: the added cell $name is missing"
    }
    lappend new_cells $inst
    dict incr kinds [[$inst getMaster] getName]
  }
}

set rerouted [dict create]
foreach stage {functional_eco eco_repair} {
  foreach name [file_lines $out_dir/rerouted_$stage.txt] {
    dict set rerouted $name 1
  }
}

# chains and lockup latches
set lengths {}
set lockups 0
set lockups_added 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [walk_chain $chain] elements chain_lockups status
  if {$status ne "ok"} {
    error "eco_final: chain $chain: $status"
  }
  incr lockups $chain_lockups
  lappend lengths [llength [lsearch -all -index 0 $elements flop]]
  foreach element $elements {
    if {[string match scan_lockup_eco_* [[lindex $element 1] getName]]} {
      incr lockups_added
    }
  }
}

# timing of the new paths on the final extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
set pins {}
foreach inst $new_cells {
  lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
}
set timing {}
foreach mode $modes {
  foreach corner $corners {
    set figures {}
    foreach kind {max min} {
      set paths [find_timing_paths -through $pins -scenes ${mode}_$corner -path_delay $kind \
        -group_path_count 1 -sort_by_slack]
      lappend figures [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
    }
    lappend timing [list $mode [string toupper $corner] {*}$figures]
  }
}

# summary
puts "eco_final: cells added"
dict for {master count} $kinds {
  puts [format "eco_final:   %-26s %3d" $master $count]
}
puts "eco_final: [llength $new_cells] cells added in all, [llength $removed] fill cells removed (removed_fill.txt), $refilled fill cells placed in the gaps"
puts "eco_final: chain lengths [lsort -integer -unique $lengths] ($lengths), lockup latches $lockups, $lockups_added added"
puts "eco_final: [dict size $rerouted] nets routed again"
foreach stage {functional_eco eco_repair} {
  puts "eco_final: global route overflow of $stage [count_matches $out_dir/congestion_$stage.rpt {violation type}] gcell edges"
}
foreach stage {eco_route eco_repair} {
  puts "eco_final: routing violations after $stage [count_matches $out_dir/${stage}_drc.rpt {violation type}]"
}
puts "eco_final: new paths, worst slack in ps"
puts [format "eco_final:   %-8s %-6s %10s %10s" mode corner setup hold]
foreach entry $timing {
  puts [format "eco_final:   %-8s %-6s %10s %10s" {*}$entry]
}

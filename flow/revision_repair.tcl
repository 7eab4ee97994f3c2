source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/eco_common.tcl

# timing repair on a revision's own paths
# Release 1.2's repair stage, for revision B0: the routed revision is timed
# on its extraction in every mode at both corners, and every cell and net
# that the revision left as it was is held, so that repair works only on the
# new cells and on the nets whose pins changed. Repair can take the wires
# off a net that it tries and gives up (GRT-1347), so every net of the
# revision that has lost its wires is routed again as well.
open_stage eco_route 1
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_adjustment

# the extraction is read after the incremental route begins, which would
# otherwise time the block on its global routes
global_route -start_incremental
read_spef $out_dir/eco_route.spef

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc read_names {file} {
  set names [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      dict set names [lindex $line 0] 1
    }
  }
  close $channel
  return $names
}
set new_names [read_names $out_dir/cells_functional_eco.txt]
set changed_names [read_names $out_dir/rerouted_functional_eco.txt]

set new_cells {}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [plain [$inst getName]]]} {
    lappend new_cells $inst
  } elseif {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $changed_names [plain [$net getName]]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# worst setup and hold of the paths through the new cells
proc report_new_paths {label cells} {
  global modes corners
  set pins {}
  foreach inst $cells {
    lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
  }
  foreach mode $modes {
    foreach corner $corners {
      set figures {}
      foreach {check kind} {setup max hold min} {
        set paths [find_timing_paths -through $pins -scenes ${mode}_$corner -path_delay $kind \
          -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
          lappend figures $check [format "%.1f ps" [get_property [lindex $paths 0] slack]]
        } else {
          lappend figures $check untimed
        }
      }
      puts "$label: new paths ${mode} [string toupper $corner] [join $figures { }]"
    }
  }
}
report_new_paths "eco_repair before" $new_cells

set masters [dict create]
foreach inst $new_cells {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set wired [dict create]
dict for {name -} $changed_names {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    dict set wired $name $net
  }
}
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent 5 \
  -skip_cell_moves -skip_placing_again
set_dont_use $hold_cells

# added and resized cells
set repaired {}
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    lappend added $inst
    lappend repaired $inst
  } elseif {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    lappend repaired $inst
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "eco_repair: [llength $added] cells added and [llength $resized] resized"

set changed [dict create]
set removed_fill {}
if {[llength $repaired]} {
  index_fill
  foreach inst $resized {
    release_span $inst
  }
  foreach inst $repaired {
    set box [$inst getBBox]
    place_in_fill $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set moved [legalize_new_cells $repaired]
  if {[llength $moved]} {
    error "eco_repair: legalization moved [join $moved {, }]"
  }
  filler_placement -prefix ECO_REPAIR_FILLER_ $fill_cells
  global_connect

  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set unwired 0
dict for {name net} $wired {
  if {[$net getWire] eq "NULL"} {
    dict set changed [$net getName] $net
    incr unwired
  }
}
puts "eco_repair: $unwired nets of the revision lost their wires in repair"

set channel [open $out_dir/removed_fill_eco_repair.txt w]
foreach name $removed_fill {
  puts $channel [plain $name]
}
close $channel
set channel [open $out_dir/cells_eco_repair.txt w]
foreach inst $added {
  puts $channel "[plain [$inst getName]] [[$inst getMaster] getName]"
}
close $channel
set channel [open $out_dir/rerouted_eco_repair.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $channel [plain $name]
}
close $channel

set report $out_dir/congestion_eco_repair.rpt
file delete $report
clear_route_markers
global_route -end_incremental -congestion_report_file $report
set overflowed [overflowed_edges $report]
puts "eco_repair: [llength $removed_fill] fill cells removed, [dict size $changed] nets routed again"
puts "eco_repair: global route overflow $overflowed gcell edges"
if {$overflowed} {
  error "eco_repair: the incremental global route ends with $overflowed overflowed gcell edges"
}

# only the nets that repair changed are routed again
set report $out_dir/eco_repair_drc.rpt
file delete $report
if {[dict size $changed]} {
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $report \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
}
set violations 0
if {[file exists $report]} {
  set channel [open $report]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "eco_repair: $violations routing violations"
if {$violations} {
  error "eco_repair: detailed routing ends with $violations violations"
}
save_stage eco_repair

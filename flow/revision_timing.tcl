source [file join [file dirname [info script]] settings.tcl]

# A metal-only revision cannot repair, so this stage stands where the
# repair stage stands in the revision's chain. It times the routed change
# with the router's extraction and stops when a path through a spare cell in
# use misses, or when a mode's worst setup or hold slack at a corner falls
# more than the tolerance below the start's. The database passes on as it is.
set tolerance 2.0

open_stage eco_route 1
read_spef $out_dir/eco_route.spef

set pins {}
set channel [open $out_dir/spare_use.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line]} {
    lappend pins {*}[get_pins -of_objects [get_cells [lindex $line 0]]]
  }
}
close $channel

set start [dict create]
set channel [open $out_dir/timing_start.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 5} {
    lassign $line mode corner setup total hold
    dict set start $mode,$corner [list $setup $total $hold]
  }
}
close $channel

proc worst_through {pins scene kind} {
  set paths [find_timing_paths -through $pins -scenes $scene -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return untimed
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set failures {}
set channel [open $out_dir/timing.txt w]
puts $channel [format "%-8s %-3s %9s %9s %10s %10s %9s %9s %10s %10s" mode corner setup_start setup tns_start tns \
  hold_start hold new_setup new_hold]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    lassign [dict get $start $mode,$corner] setup_before total_before hold_before
    set setup [worst_slack -max -scene $scene]
    set total [total_negative_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    set new_setup [worst_through $pins $scene max]
    set new_hold [worst_through $pins $scene min]
    set line [format "%-8s %-3s %9.1f %9.1f %10.1f %10.1f %9.1f %9.1f %10s %10s" $mode $corner $setup_before $setup \
      $total_before $total $hold_before $hold $new_setup $new_hold]
    puts $channel $line
    puts "revision_timing: $line"
    if {$setup < $setup_before - $tolerance || $hold < $hold_before - $tolerance} {
      lappend failures "$scene falls below the start"
    }
    foreach slack [list $new_setup $new_hold] {
      if {$slack ne "untimed" && $slack < 0} {
        lappend failures "a new path of $scene misses by [expr {-$slack}] ps"
      }
    }
  }
}
close $channel

if {[llength $failures]} {
  error "revision_timing: [join $failures {; }]"
}
puts "revision_timing: every mode within $tolerance ps of the start, every new path met"
save_stage eco_repair

source [file join [file dirname [info script]] settings.tcl]

set corner [env_or VIEWS_CORNER ss]
set model_mode [env_or VIEWS_MODE func]
set views_dir [env_or VIEWS_DIR $project_dir/build/views]
set spef $views_dir/$top.spef
file mkdir $views_dir

# parasitics
# This session runs in OpenROAD on the DEF, as sign-off extracts, because the
# router's own extraction gives about 8% more wire capacitance. The rules hold
# one model, so one SPEF serves SS, TT and FF.
if {$corner eq "parasitics"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  read_def $out_dir/final.def

  # The kit's LEF gives the cuts no resistance. These are the via values of
  # its setRC.tcl in ohms, with V9 taken as V8.
  set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "views: $spef"
  exit
}

# one corner and mode a session, because with several corners loaded the fast
# model takes the slow clock-to-output and hides hold at the top.
set_thread_count $threads
set tag [string toupper $corner]
foreach vt $vt_flavors {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_db $out_dir/final.odb
read_spef $spef

# Shift is handed off as sign-off reads it, with scan enable free and the
# TAP's data shift gate open, so that the shift SDC and the shift models time
# scan_en to the scan flops and clock gates. The other modes hold scan_en low
# whatever these say.
set ::free_scan_enable 1
set ::tap_gate_open 1

# the model leaves out the port drivers, which would count in every arc.
set ::timing_model 1
set ::clock_tree_built 1
if {$model_mode eq "func"} {
  set model_sdc $sdc_file
  set model_name ${top}_$corner
} else {
  set model_sdc $sdc_dir/$model_mode.sdc
  set model_name ${top}_${model_mode}_$corner
}
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name $model_name $views_dir/$model_name.lib
puts "views: $views_dir/$model_name.lib"
if {$corner ne "ss" || $model_mode ne "func"} {
  exit
}

# netlist
write_verilog $views_dir/$top.v

# constraints of each mode
# The port budgets are resolved here against the SS clock arrival, with the
# port drivers, which the timing model leaves out.
set ::timing_model 0
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
  write_sdc $views_dir/${top}_$mode.sdc
  puts "views: $views_dir/${top}_$mode.sdc"
}

# abstract view
# the top routes its sample buses through the M7 bands, so the abstract opens
# those bands and closes the rest of M7, the reverse of the layout.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
if {[llength $bands] != $band_count} {
  error "views: [llength $bands] M7 blockages in the layout, expected $band_count bands"
}
set closed {}
set left [$die xMin]
foreach band [lsort -integer -index 0 $bands] {
  lassign $band band_left band_right
  lappend closed [list $left $band_left]
  set left $band_right
}
lappend closed [list $left [$die xMax]]

set raw $views_dir/$top.raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set input [open $raw]
set output [open $views_dir/$top.lef w]
set in_obstructions 0
set skipping 0
while {[gets $input line] >= 0} {
  set word [lindex $line 0]
  if {$word eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $word eq "LAYER"} {
    set skipping [expr {[lindex $line 1] eq "M7"}]
  } elseif {$in_obstructions && $word eq "END"} {
    puts $output "    LAYER M7 ;"
    foreach span $closed {
      lassign $span x1 x2
      puts $output [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($x1) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double($x2) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    set in_obstructions 0
    set skipping 0
  }
  if {!$skipping} {
    puts $output $line
  }
}
close $input
close $output
file delete $raw
puts "views: $views_dir/$top.lef with [llength $bands] open M7 bands"

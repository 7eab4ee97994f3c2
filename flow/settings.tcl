set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set top invermere_me

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# file paths
set netlist [env_or FLOW_NETLIST $project_dir/build/synth/invermere_me.v]
set sdc_file [env_or FLOW_SDC $project_dir/constraints/func.sdc]
set sdc_dir [file dirname $sdc_file]
set modes {func shift capture mbist}
set out_dir [env_or FLOW_OUT $project_dir/build/flow]
set threads [env_or FLOW_THREADS 4]
file mkdir $out_dir

# process kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_flavors {LVT SLVT}
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeram_256x64}
set corners {ss ff}
set site asap7sc7p5t
set row_height 0.27

# cell choices
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set tap_cell TAPCELL_ASAP7_75t_L
set tie_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set fill_cells {}
foreach flavor {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# outline
# The width is held, so that the macro rows, the M7 bands and the bump columns
# stay. The height is set by hand, or as auto from the routed area of cells,
# taps and macros at the target utilization, in whole rows.
set core_width 276.0
set core_height auto
set target_utilization 0.53
# cells, taps and macros of the first routed pass of the gated design, in um2
set routed_area 28324.0
proc core_height_for {area} {
  global target_utilization core_width row_height
  return [expr {ceil($area / $target_utilization / $core_width / $row_height) * $row_height}]
}
if {$core_height eq "auto"} {
  set core_height [core_height_for $routed_area]
}

# floorplan sizes
set core_margin 2.16
set macro_halo 2.0
# rows stop this far from a macro's west and east edges, where its pins are
set row_halo_x $macro_halo
set macro_gap 1.5
set band_count 6
set band_share [expr {1.0 / 3}]
set northeast_channel 12.0
set target_gap 10.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_edge_margin 4.0
# floorplan DEF whose pins are taken as they stand; empty places them anew
set pin_source [env_or FLOW_PIN_SOURCE ""]

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pairs 5
set mesh_width 1.6
set m8_width $mesh_width
set mesh_pitch 6.25
set bump_pitch 50.0
# extra M6 straps over the current-block column, between the core straps
set current_block_grid 0
set current_block_insts {u_cur_0.u_mem u_cur_1.u_mem}
set current_block_m6_width 0.576
set current_block_m6_gap 0.2
set bump_origin {25.0 25.0}
set bump_size 16.0

# scan chains
set chain_count 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master DLLx1_ASAP7_75t_L
set scan_clocks {clk clk_ring}
# Chains take the ring domain first, so every chain ends on a core flop and
# each scan output stays in the core domain.
set chain_clock_order {clk_ring clk}
# The test-mode synchronizers must hold their value while the chains shift,
# so both of their stages stay plain and off the chains.
set scan_exclude {u_sync_test_*}
set async_inputs {rst_n rst_ring_n trst_n}

# placement density
set place_density 0.62
# Cells swell where the routes would fill more than this share of the
# tracks. At the default of 1.0, 5.4% of the die was routed above what the
# detailed router can fill; at 0.9, 3.7%, and the first global route ends
# without overflow (run gated_outline_rc09). The repairs after it still
# leave edges one track over beside the window pins.
set place_routing_target 0.9
set cell_padding 1
set mouth_depth 25.0
set mouth_density 40
# the channel itself, between the facing pins, may be thinned too
set channel_thinning 0
set channel_density 20
set corridor_width 12.0

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# leaf clusters of at most 20 um keep the leaf wires short, whose routing
# spread the register arrivals to 26 ps with the default clusters
set clock_cluster_diameter 20.0
# Unbounded, the tree builder spends skew on timing, and behind the clock
# gates that spread the registers over 35 ps before routing.
set clock_max_skew 15.0
set clock_wire_layer M5
set macro_clock_lead 50.0
set macro_lead_window {30.0 70.0}
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_segment 80.0
set register_spread_limit 25.0
# sizes that the clock balance steps through, after the tree and once routed,
# up to two sizes at a step
set clock_size_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
}
set clock_balance_rounds 60
set clock_balance_gain 0.05
set clock_balance_extremes 4
set clock_balance_margin 2.0
set clock_balance_reach 2
# the routed balance may route the resized cells' nets with the default rule
set clock_balance_default_rule 0

# timing repair
set setup_margin 0.0
set hold_margin 8.0
# the routed block's hold ECO repairs slew and load on the trees of the
# registers that every mode holds by case analysis, with this margin in percent
set eco_unheld_repair 0
set eco_unheld_slew_margin 15
set held_registers {u_tap.test_mode u_sync_test_clk.stage2_q u_sync_test_ring.stage2_q}
# the kit's delay cells are barred with the other thin cells, and are freed
# for hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set max_fanout 24
set slvt_share_limit 0.32
# setup moves of every repair; empty allows all of the router's moves
set setup_moves {}
# Shift is read with scan enable free, where sign-off holds it at 1. The
# router's timer clocks the registers behind the gates in both readings, and
# only the free one times scan enable to the scan flops and gates. OpenSTA
# with the kit's Liberty passes no rising edge through a gate whose test
# enable is held at 1, while sign-off's shift reports time through the gates.
set shift_scan_enable free

# legalization on a routed block
# Legalizing the cells that a repair on the routed block added or resized
# may push their neighbours aside, about 3,000 cells in release 1.1's clock
# balance, whose nets are then all routed again. The unchanged cells may
# instead be held in place, so that only the changed ones move.
set legalize_changed_only 0

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.2
set upper_layers M5-M7
set upper_adjustment 0.1
# Overflowed global route edges that detailed routing may start from. The
# target is none. At the 193.86 um core the design of commit cc0390a ended
# with two edges one track over after every attempt in the run record
# release_1_1_first_pass, and this was 2 then; the release 1.1 design ends
# without overflow in both passes, so it is none again. An overflow that
# returns is to be listed in signoff/pending before this is raised.
set route_overflow_listed 0
# Release 1.1's incremental global routes (clock balance, hold repair) stay
# as released and report their overflow without stopping. Later layouts stop
# on any overflowed edge of an incremental route.
set incremental_overflow_stops 0
# incremental routes on the routed block with the global route's adjustments
set incremental_route_adjusted 0

proc read_libraries {} {
  global corners vt_flavors lib_dir macro_masters tech_lef cell_lefs platform corner_files
  foreach corner $corners {
    set corner_files($corner) {}
    foreach vt $vt_flavors {
      foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_[string toupper $corner]_nldm_2*.lib*]] {
        read_liberty $file
        lappend corner_files($corner) $file
      }
    }
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
    foreach corner $corners {
      lappend corner_files($corner) $lib_dir/$master.lib
    }
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# Every mode is timed at both corners, so that repair sees shift hold and
# capture setup, which the functional constraints switch off.
proc read_modes {built {modes {}}} {
  global sdc_dir corners corner_files
  if {![llength $modes]} {
    set modes $::modes
  }
  set ::clock_tree_built $built
  set ::free_scan_enable [expr {$::shift_scan_enable eq "free"}]
  foreach mode $modes {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
  }
  unset ::free_scan_enable
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_files($corner)
    }
  }
  if {$built} {
    propagate_clocks $modes
  }
  set_mode [lindex $modes 0]
}

proc propagate_clocks {modes} {
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
}

proc set_parasitics {} {
  global platform clock_wire_layer
  source $platform/setRC.tcl
  # the kit leaves M8 and M9 without resistance, which stops the grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layer $clock_wire_layer
}

proc open_stage {name {built 0} {modes {}}} {
  global out_dir threads dont_use_cells
  set_thread_count $threads
  read_libraries
  read_db $out_dir/$name.odb
  read_modes $built $modes
  set_parasitics
  set_dont_use $dont_use_cells
}

proc repair_setup {} {
  global setup_margin setup_moves
  if {[llength $setup_moves]} {
    repair_timing -setup -setup_margin $setup_margin -sequence [join $setup_moves ,]
  } else {
    repair_timing -setup -setup_margin $setup_margin
  }
}

# SLVT share of the standard cells, checked after every stage that can swap
proc check_slvt_share {stage} {
  global slvt_share_limit
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "%s: %d cells, %d SLVT (%.1f%%, limit %.0f%%)" $stage $cells $slvt \
    [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_limit}]]
  if {$slvt > $slvt_share_limit * $cells} {
    error "$stage: SLVT share over its limit"
  }
}

# overflowed gcell edges in a global route's congestion report
proc report_overflow {stage report incremental} {
  global incremental_overflow_stops
  set overflowed 0
  if {[file exists $report]} {
    set channel [open $report]
    set overflowed [regexp -all {violation type} [read $channel]]
    close $channel
  }
  puts "$stage: global route overflow $overflowed gcell edges"
  if {$incremental && $overflowed && $overflowed <= $::route_overflow_listed} {
    puts "$stage: OPEN ITEM $overflowed overflowed gcell edges, $::route_overflow_listed listed as open (limit 0)"
  } elseif {$incremental && $overflowed && $incremental_overflow_stops} {
    # kept under another name for reading, so that make never takes it as the stage
    write_db $::out_dir/${stage}_overflow.odb
    error "$stage: the incremental global route ends with $overflowed overflowed gcell edges"
  }
  return $overflowed
}

# The database keeps the markers of the last global route, and an
# incremental route that stores none of its own writes those into its
# report, so they are cleared before a route whose overflow stops the flow.
# Without the global route's layer adjustments, an incremental route on the
# routed block reported a tree trunk of the non-default rule over at eight
# edges although no cell on it had changed, so they may be set again.
proc prepare_incremental_route {} {
  global incremental_overflow_stops incremental_route_adjusted
  global signal_layers route_adjustment upper_layers upper_adjustment
  if {$incremental_route_adjusted} {
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    set_global_routing_layer_adjustment $upper_layers $upper_adjustment
  }
  if {!$incremental_overflow_stops} {
    return
  }
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc placed_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc legalize_changed {before} {
  global legalize_changed_only
  if {!$legalize_changed_only} {
    detailed_placement
    return
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "legalize: [llength $held] unchanged cells held"
  # The repair on global routes legalized without padding, so the held
  # cells do not all keep it, and the changed cells go without it too.
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc save_stage {name {def 0}} {
  global out_dir
  write_db $out_dir/$name.odb
  if {$def} {
    write_def $out_dir/$name.def
  }
}

# speed grade
# A grade's own settings file is read last and changes only what it names.
set grade_settings [env_or FLOW_GRADE_SETTINGS ""]
if {$grade_settings ne ""} {
  source $grade_settings
}

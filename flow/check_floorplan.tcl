source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl

set stage [env_or CHECK_STAGE place_detail]
set utilization_limit 53.0
set pin_tolerance 0.5

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_db $out_dir/$stage.odb
if {[env_or CHECK_DAMAGE ""] ne ""} {
  source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]

# cell and macro utilization
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [expr {$core_right - $core_left}]] * [microns [expr {$core_top - $core_bottom}]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, limit %.0f%%)" \
    $utilization $cell_area $macro_area $core_area $utilization_limit]

# core outline
# rows round the set size down by less than a row
set placed_width [microns [expr {$core_right - $core_left}]]
set placed_height [microns [expr {$core_top - $core_bottom}]]
set ratio [expr {$placed_width / $placed_height}]
set outline_ok [expr {$ratio > 1.3 && $ratio < 1.6
  && $placed_width < $core_width + 0.001 && $placed_width > $core_width - $row_height
  && $placed_height < $core_height + 0.001 && $placed_height > $core_height - $row_height}]
verdict outline $outline_ok [format "core %.2f x %.2f um, ratio %.2f, set to %.2f x %.2f um" $placed_width $placed_height \
  $ratio $core_width $core_height]

# macro places and orientations
set expected {
  *u_win_l0_b0* {MY north} *u_win_l0_b1* {R0 north} *u_win_l0_b2* {MY north} *u_win_l0_b3* {R0 north}
  *u_win_l1_b0* {R180 south} *u_win_l1_b1* {MX south} *u_win_l1_b2* {R180 south} *u_win_l1_b3* {MX south}
  *u_tgt* {R0 middle} *u_cur_0* {R0 north} *u_cur_1* {R0 any} *u_prm* {R0 north}
}
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set macro_faults {}
dict for {pattern want} $expected {
  lassign $want orient side
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    lappend macro_faults "$pattern matches [llength $found] macros"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    lappend macro_faults "[$inst getName] is [$inst getOrient], not $orient"
  }
  if {$side eq "north" && $core_top - [$box yMax] >= $m4_step} {
    lappend macro_faults "[$inst getName] is off the north edge"
  }
  if {$side eq "south" && [$box yMin] - $core_bottom >= $m4_step} {
    lappend macro_faults "[$inst getName] is off the south edge"
  }
  if {[$box xMin] < $core_left || [$box xMax] > $core_right || [$box yMin] < $core_bottom || [$box yMax] > $core_top} {
    lappend macro_faults "[$inst getName] leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % [$tech getManufacturingGrid] || $y % [$tech getManufacturingGrid]} {
    lappend macro_faults "[$inst getName] is off the manufacturing grid"
  }
  set pin [[$inst findITerm addr_in\[0\]] getBBox]
  if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_step} {
    lappend macro_faults "[$inst getName] has its pins off the M4 tracks"
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] &&
        [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      lappend macro_faults "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict macros [expr {[llength $macro_faults] == 0}] \
  [expr {[llength $macro_faults] ? [join $macro_faults {; }] : "[llength $macros] macros placed, oriented and on track"}]

# macro keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "row [$row getName] at [$macro getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
verdict keepouts [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells inside a halo, e.g. [lindex $intruders 0]" : "no row or cell within $macro_halo um of a macro"}]

# M7 bands
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set band_faults {}
set covered 0
set core_width_dbu [expr {$core_right - $core_left}]
set period [expr {double($core_width_dbu) / $band_count}]
foreach band $bands index [lrange {0 1 2 3 4 5 6 7 8 9 10 11} 0 [expr {[llength $bands] - 1}]] {
  lassign $band left right bottom top
  incr covered [expr {$right - $left}]
  set centre [expr {($left + $right) / 2.0 - $core_left}]
  if {abs($centre - ($index + 0.5) * $period) > $dbu} {
    lappend band_faults "band $index is off its place"
  }
  if {$bottom > [$die yMin] || $top < [$die yMax]} {
    lappend band_faults "band $index does not span the die"
  }
}
set share [expr {double($covered) / $core_width_dbu}]
if {[llength $bands] != $band_count} {
  lappend band_faults "[llength $bands] bands, not $band_count"
}
if {abs($share - $band_share) > 0.01} {
  lappend band_faults [format "bands cover %.3f of the core width" $share]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {[lsearch $layers M7] < 0} {
        continue
      }
      foreach band $bands {
        lassign $band left right
        if {[$box xMax] > $left && [$box xMin] < $right} {
          lappend band_faults "[$net getName] has $layers metal in a band at [microns [$box xMin]] um"
          break
        }
      }
    }
  }
}
verdict m7_bands [expr {[llength $band_faults] == 0}] \
  [expr {[llength $band_faults] ? [join [lrange $band_faults 0 4] {; }] : [format "%d bands over %.1f%% of the core width, no supply metal in them" [llength $bands] [expr {100 * $share}]]}]

# pin sides
proc macro_edge {pattern edge} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [[$inst getBBox] $edge]
    }
  }
  return 0
}
set list0_east [macro_edge *u_win_l0_b3* xMax]
set list1_east [macro_edge *u_win_l1_b3* xMax]
set middle_bottom [macro_edge *u_win_l1_b0* yMax]
set middle_top [macro_edge *u_win_l0_b0* yMin]
set pin_faults {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set placed 1
  }
  if {!$placed} {
    lappend pin_faults "$name is not placed"
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  if {[string match win_* $name]} {
    if {$edge ne "west" || $y < $middle_bottom || $y > $middle_top} {
      lappend pin_faults "$name on $edge at [microns $x] [microns $y]"
    }
  } elseif {[string match job_* $name]} {
    if {$edge ne "north" || $x < $list0_east} {
      lappend pin_faults "$name on $edge at [microns $x] [microns $y]"
    }
  } elseif {[string match res_* $name]} {
    if {$edge ne "east"} {
      lappend pin_faults "$name on $edge at [microns $x] [microns $y]"
    }
  } else {
    if {$edge ne "south" || $x < $list1_east} {
      lappend pin_faults "$name on $edge at [microns $x] [microns $y]"
    }
    lappend south_pins [list $x $name]
  }
}
set westmost [lindex [lsort -integer -index 0 $south_pins] 0 1]
if {$westmost ne "clk"} {
  lappend pin_faults "$westmost, not clk, is the west end of the south pins"
}
verdict pins [expr {[llength $pin_faults] == 0}] \
  [expr {[llength $pin_faults] ? "[llength $pin_faults] faults: [join [lrange $pin_faults 0 4] {; }]" : "every port on its edge, clk at the west end of the south span"}]

# scan chains
set chain_faults {}
set lengths {}
set chained 0
set unmarked 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [walk_chain $chain] elements lockups status
  if {$status ne "ok"} {
    lappend chain_faults "chain $chain: $status"
  }
  set length 0
  set previous {}
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "lockup"} {
      set previous {}
      continue
    }
    if {$kind ne "flop"} {
      continue
    }
    incr length
    set branch [flop_branch $inst]
    if {[lsearch -exact $scan_clocks [lindex $branch 0]] < 0} {
      lappend chain_faults "chain $chain holds [$inst getName] of clock [lindex $branch 0]"
    }
    if {$previous ne "" && $previous ne $branch} {
      incr unmarked
    }
    set previous $branch
  }
  lappend lengths $length
  incr chained $length
}
if {$unmarked} {
  lappend chain_faults "$unmarked clock branch changes without a lockup latch"
}
# spare flops of revision B0 stay off the chains
set total 0
foreach inst [scan_flops] {
  if {![string match spare_* [$inst getName]]} {
    incr total
  }
}
if {$chained != $total} {
  lappend chain_faults "$chained of $total scan flops on chains"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 2} {
  lappend chain_faults "lengths $shortest to $longest"
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] {; }] : "$chain_count chains of $shortest to $longest flops"}]

# routing layers
set layer_faults {}
lassign [split $signal_layers -] lowest highest
if {$highest ne "M7"} {
  lappend layer_faults "signal routing reaches $highest"
}
lassign [split $clock_layers -] lowest highest
if {$highest ne "M7"} {
  lappend layer_faults "clock routing reaches $highest"
}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
if {[llength $high_pins]} {
  lappend layer_faults "[llength $high_pins] signal pins above M7"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER"} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    lappend layer_faults "no supply mesh on $layer"
  }
}
verdict routing_layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [join $layer_faults {; }] : "signals on $signal_layers, clocks on $clock_layers, supply on [lsort [dict keys $supply_layers]]"}]

puts "$passed passed, $failed failed"
if {$failed} {
  error "check_floorplan: $failed checks failed on $stage"
}

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl

# Spare groups and version cells of a final database (Revision B0 section
# of the specification): the cells of every group by kind, every input on
# the group's tie-low net, no output connected, every group placed, the
# largest Manhattan distance from a standard cell to a whole group, the
# spare flops off the chains, and the version field's value. The hand-off
# list of spare cells is written as it goes. Each check prints PASS or FAIL,
# and the script ends in an error if one fails.

set spare_list [env_or SPARE_LIST ""]
set reach_limit [env_or SPARE_REACH 30.0]
set version_value [env_or SPARE_VERSION 2]

# A revision that takes spare cells lists them (SPARE_USED, written by its
# first stage): cell, kind, role, and its distance from the gates it joins.
# Those cells must read logic and drive loads, and every other spare cell
# must still be intact.
set used [dict create]
set used_file [env_or SPARE_USED ""]
if {$used_file ne ""} {
  set channel [open $used_file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] >= 3} {
      dict set used [lindex $line 0] [lindex $line 2]
    }
  }
  close $channel
}

read_libraries
read_db $out_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

set failures 0
proc verdict {name pass detail} {
  global failures
  puts "[expr {$pass ? {PASS} : {FAIL}}] $name: $detail"
  if {!$pass} {
    incr failures
  }
}

set group_kinds {
  INVx1_ASAP7_75t_L 4 NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 4 AOI22x1_ASAP7_75t_L 2
  OAI22x1_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 2 SDFHx1_ASAP7_75t_L 2
  DLLx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1
}

# cells by group
set groups [dict create]
set version_cells {}
set others {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {^(spare_[^.]+)\.} $name -> group]} {
    dict lappend groups $group $inst
  } elseif {[string match u_tap.u_version_* $name]} {
    lappend version_cells $inst
  } else {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE" && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend others $inst
    }
  }
}
puts "check_spares: [dict size $groups] groups, [llength $version_cells] version cells, [llength $others] other standard cells"
verdict groups_present [expr {[dict size $groups] > 0}] "[dict size $groups] spare groups"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set kind_faults {}
set tie_faults {}
set open_faults {}
set use_faults {}
set used_count 0
set place_faults {}
set centres {}
set list_lines {}
set spare_names [dict create]
dict for {group cells} $groups {
  set kinds [dict create]
  set tie_net {}
  foreach inst $cells {
    dict incr kinds [[$inst getMaster] getName]
    dict set spare_names [$inst getName] 1
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set tie_net [[pin_of $inst L] getNet]
    }
  }
  foreach {master count} $group_kinds {
    set have [expr {[dict exists $kinds $master] ? [dict get $kinds $master] : 0}]
    if {$have != $count} {
      lappend kind_faults "$group has $have $master, not $count"
    }
  }
  if {[llength $cells] != 25} {
    lappend kind_faults "$group has [llength $cells] cells, not 25"
  }
  if {$tie_net eq "" || $tie_net eq "NULL"} {
    lappend tie_faults "$group has no tie-low net"
    set tie_net NULL
  } else {
    foreach iterm [$tie_net getITerms] {
      set owner [$iterm getInst]
      if {![regexp "^[string map {. \\.} $group]\\." [plain [$owner getName]]]} {
        lappend tie_faults "$group's tie-low net reaches [plain [$owner getName]]"
      }
    }
    if {[llength [$tie_net getBTerms]]} {
      lappend tie_faults "$group's tie-low net reaches a port"
    }
  }
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $used $name]} {
      incr used_count
      set reads 0
      set drives 0
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
          continue
        }
        if {[$iterm getIoType] eq "INPUT" && $net ne $tie_net} {
          set reads 1
        } elseif {[$iterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set drives 1
        }
      }
      if {!$reads || !$drives} {
        lappend use_faults "$name ([dict get $used $name]) [expr {$reads ? {drives nothing} : {reads only its tie-low net}}]"
      }
      if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED}} {
        lappend place_faults "$name is not placed"
      }
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend list_lines [format "%-28s %-22s %-10s %9.3f %9.3f %s" $name $master $group [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [dict get $used $name]]
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || $net ne $tie_net} {
          lappend tie_faults "$name/[$mterm getName] is not on the group's tie-low net"
        }
      } elseif {![string match TIELO* $master]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend open_faults "$name/[$mterm getName] drives [$net getName]"
        }
      }
    }
    if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED}} {
      lappend place_faults "$name is not placed"
    }
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend list_lines [format "%-28s %-22s %-10s %9.3f %9.3f" $name $master $group [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  lappend centres [list $group [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] $cells]
}
verdict group_cells [expr {[llength $kind_faults] == 0}] \
  [expr {[llength $kind_faults] ? [join [lrange $kind_faults 0 4] {; }] : "every group holds 4 INV, 4 NAND2, 4 NOR2, 2 AOI22, 2 OAI22, 2 XOR2, 2 BUFx4, 2 SDFH, 1 DLL, 1 TIELO and 1 TIEHI, drive 1 (BUF x4) at threshold L"}]
verdict inputs_tied [expr {[llength $tie_faults] == 0}] \
  [expr {[llength $tie_faults] ? "[llength $tie_faults] faults: [join [lrange $tie_faults 0 4] {; }]" : "every input of every [expr {[dict size $used] ? {spare cell not in use} : {group}}], clocks, scan enables and scan inputs included, is on its group's tie-low net alone"}]
verdict outputs_open [expr {[llength $open_faults] == 0}] \
  [expr {[llength $open_faults] ? "[llength $open_faults] faults: [join [lrange $open_faults 0 4] {; }]" : "no output of a spare cell [expr {[dict size $used] ? {not in use } : {}}]is connected"}]
if {[dict size $used]} {
  if {$used_count != [dict size $used]} {
    lappend use_faults "[dict size $used] cells listed, $used_count found in the groups"
  }
  verdict cells_in_use [expr {[llength $use_faults] == 0}] \
    [expr {[llength $use_faults] ? [join [lrange $use_faults 0 4] {; }] : "the $used_count listed cells read logic and drive loads, and the other spare cells are intact"}]
}

# the done synchronizer: two flops of one group on the clk tree, scan pins
# on the group's tie-low net, the first fed from the TAP side's synchronizer,
# or from the flop of tck that returns its copy where one is listed,
# through buffers or inverters at most, and feeding the second alone
set sync_faults {}
set sync_flops [dict create]
set sync_source {u_sync_bist_done.stage2_q$*}
set sync_source_name u_sync_bist_done.stage2_q
dict for {name role} $used {
  if {[regexp {^synchronizer_(first|second)$} $role -> stage]} {
    dict set sync_flops $stage [$block findInst $name]
  }
  if {$role eq "done_returned"} {
    set sync_source $name
    set sync_source_name $name
  }
}

# the flops of done_shown and of the returned copy: on the clk and the tck
# tree, with their scan pins on their group's tie-low net
set shown_faults {}
set shown_flops {}
dict for {name role} $used {
  if {$role ni {done_shown done_returned}} {
    continue
  }
  set inst [$block findInst $name]
  lappend shown_flops $name
  set branch [expr {$role eq "done_shown" ? "clk" : "tck"}]
  if {[lindex [flop_branch $inst] 0] ne $branch} {
    lappend shown_faults "$name is not on the $branch tree"
  }
  regexp {^(spare_[^.]+)\.} $name -> group
  foreach pin {SE SI} {
    lassign [net_driver [[pin_of $inst $pin] getNet]] kind driver
    if {$kind ne "pin" || [plain [[$driver getInst] getName]] ne "$group.u_tie_low"} {
      lappend shown_faults "$name/$pin is not on $group's tie-low net"
    }
  }
}
if {[llength $shown_flops]} {
  verdict shown_flops [expr {[llength $shown_faults] == 0 && [llength $shown_flops] == 2}] \
    [expr {[llength $shown_faults] ? [join $shown_faults {; }] : "[join $shown_flops { and }] are on the clk and tck trees with their scan pins tied low"}]
}
if {[dict size $sync_flops]} {
  if {[dict size $sync_flops] != 2} {
    lappend sync_faults "[dict size $sync_flops] synchronizer flops listed, not 2"
  } else {
    set first [dict get $sync_flops first]
    set second [dict get $sync_flops second]
    foreach inst [list $first $second] {
      if {[lindex [flop_branch $inst] 0] ne "clk"} {
        lappend sync_faults "[plain [$inst getName]] is not on the clk tree"
      }
      regexp {^(spare_[^.]+)\.} [plain [$inst getName]] -> group
      foreach pin {SE SI} {
        lassign [net_driver [[pin_of $inst $pin] getNet]] kind driver
        if {$kind ne "pin" || [plain [[$driver getInst] getName]] ne "$group.u_tie_low"} {
          lappend sync_faults "[plain [$inst getName]]/$pin is not on $group's tie-low net"
        }
      }
    }
    set stage_net [[pin_of $first QN] getNet]
    if {$stage_net eq "NULL" || [[pin_of $second D] getNet] ne $stage_net || [llength [$stage_net getITerms]] != 2} {
      lappend sync_faults "[plain [$first getName]] does not feed [plain [$second getName]] alone"
    }
    set net [[pin_of $first D] getNet]
    set source {}
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      lassign [net_driver $net] kind driver
      if {$kind ne "pin"} {
        break
      }
      set inst [$driver getInst]
      if {[string match $sync_source [plain [$inst getName]]]} {
        set source $inst
        break
      }
      if {![is_buffer $inst]} {
        break
      }
      set net [[single_input $inst] getNet]
    }
    if {$source eq ""} {
      lappend sync_faults "[plain [$first getName]]/D does not come from $sync_source_name"
    }
  }
  verdict synchronizer [expr {[llength $sync_faults] == 0}] \
    [expr {[llength $sync_faults] ? [join $sync_faults {; }] : "[plain [$first getName]] takes $sync_source_name into clk and feeds [plain [$second getName]] alone, both with their scan pins tied low"}]
}
verdict groups_placed [expr {[llength $place_faults] == 0}] \
  [expr {[llength $place_faults] ? [join [lrange $place_faults 0 4] {; }] : "every spare cell is placed"}]

# distance from every other standard cell to the nearest group, measured
# from the cell's centre to the mean of the group's cell centres, and to the
# farthest cell of that group
set worst 0
set worst_cell {}
set worst_group {}
foreach inst $others {
  lassign [centre $inst] x y
  set best {}
  foreach entry $centres {
    lassign $entry group gx gy
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $group]
    }
  }
  if {$best ne "" && [lindex $best 0] > $worst} {
    set worst [lindex $best 0]
    set worst_cell $inst
    set worst_group [lindex $best 1]
  }
}
set worst_um [expr {$worst / double($dbu)}]
set farthest 0
if {$worst_cell ne ""} {
  lassign [centre $worst_cell] x y
  foreach entry $centres {
    lassign $entry group gx gy cells
    if {$group eq $worst_group} {
      foreach inst $cells {
        lassign [centre $inst] cx cy
        set farthest [expr {max($farthest, abs($x - $cx) + abs($y - $cy))}]
      }
    }
  }
}
verdict reach [expr {[dict size $groups] > 0 && $worst_um <= $reach_limit}] \
  [format "largest distance from a standard cell to a group's centre %.2f um (limit %.1f um), at %s to %s; its farthest cell of that group %.2f um" \
    $worst_um $reach_limit [expr {$worst_cell eq "" ? "-" : [plain [$worst_cell getName]]}] $worst_group [expr {$farthest / double($dbu)}]]

# spare flops stay off the chains
set chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [walk_chain $chain] elements lockups status
  foreach element $elements {
    if {[dict exists $spare_names [[lindex $element 1] getName]]} {
      lappend chained "[plain [[lindex $element 1] getName]] on chain $chain"
    }
  }
}
verdict spares_off_chains [expr {[llength $chained] == 0}] \
  [expr {[llength $chained] ? [join $chained {; }] : "no spare flop or latch is on a scan chain"}]

# version field: one cell of each pair drives the bit
set value 0
set version_faults {}
foreach bit {28 29 30 31} {
  set driven {}
  foreach side {low high} pin {L H} {
    set inst [$block findInst "u_tap.u_version_$bit.u_$side"]
    if {$inst eq "NULL"} {
      lappend version_faults "u_tap.u_version_$bit.u_$side is missing"
      continue
    }
    lassign [centre $inst] x y
    lappend list_lines [format "%-28s %-22s %-10s %9.3f %9.3f" "u_tap.u_version_$bit.u_$side" [[$inst getMaster] getName] version \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set net [[pin_of $inst $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend driven $side
    }
  }
  if {[llength $driven] != 1} {
    lappend version_faults "bit $bit is driven by [llength $driven] cells"
  } elseif {$driven eq "high"} {
    set value [expr {$value | (1 << ($bit - 28))}]
  }
}
verdict version_field [expr {[llength $version_faults] == 0 && $value == $version_value}] \
  [expr {[llength $version_faults] ? [join $version_faults {; }] : "IDCODE bits 31:28 read $value from the version cells (expected $version_value)"}]

if {$spare_list ne ""} {
  set channel [open $spare_list w]
  puts $channel "# spare cells and version cells of [file tail $out_dir]/final.odb, written by flow/check_spares.tcl"
  puts $channel "# instance, cell, group, centre x and y in um"
  puts $channel [join [lsort $list_lines] \n]
  close $channel
}
puts "check_spares: [expr {[dict size $groups] * 25}] spare cells in [dict size $groups] groups, largest distance [format %.2f $worst_um] um, $failures checks failed"
if {$failures} {
  error "check_spares: $failures checks failed"
}

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl

open_stage place_global
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# serpentine order in stripes a tenth of the core high
set stripe [expr {$core_height * $dbu / 10}]
proc serpentine_key {x y} {
  global stripe
  set row [expr {int($y / $stripe)}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

proc compare_keys {a b} {
  foreach u $a v $b {
    if {$u < $v} {
      return -1
    }
    if {$u > $v} {
      return 1
    }
  }
  return 0
}

# clock branches and flops
set branches [dict create]
foreach inst [scan_flops] {
  lassign [$inst getLocation] x y
  set branch [flop_branch $inst]
  set root [lindex $branch 0]
  if {[lsearch -exact $scan_clocks $root] < 0} {
    error "scan_stitch: [$inst getName] is a scan flop on clock $root"
  }
  dict lappend branches $branch [list [serpentine_key $x $y] $inst]
}

# clock branch first, then placement
set ordered_branches {}
dict for {branch members} $branches {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [[lindex $member 1] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  set centre [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set domain [lsearch -exact $chain_clock_order [lindex $branch 0]]
  lappend ordered_branches [list [list $domain {*}$centre] $branch]
}
set ordered_branches [lsort -command compare_keys -index 0 $ordered_branches]

set order {}
foreach entry $ordered_branches {
  set branch [lindex $entry 1]
  foreach member [lsort -command compare_keys -index 0 [dict get $branches $branch]] {
    lappend order [list [lindex $member 1] $branch]
  }
}

# equal chain lengths
set total [llength $order]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

proc output_net {inst pin} {
  set iterm [pin_of $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc free_scan_out {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# chain wiring
# a lockup latch is clocked by the flop ahead of it and opens on that clock's
# low phase, which gives the next branch half a shift cycle of hold.
set lockup [[ord::get_db] findMaster $lockup_master]
set lockup_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  set previous {}
  set previous_branch {}
  foreach member $members {
    lassign $member inst branch
    if {$previous ne "" && $branch ne $previous_branch} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$lockup_count"]
      incr lockup_count
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [pin_of $latch D] connect $net
      [pin_of $latch CLK] connect [[pin_of $previous CLK] getNet]
      set net [odb::dbNet_create $block "[$latch getName]_q"]
      [pin_of $latch Q] connect $net
    }
    [pin_of $inst SI] connect $net
    set net [output_net $inst QN]
    set previous $inst
    set previous_branch $branch
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  free_scan_out $out_port
  $out_port connect $net
}
global_connect

# repair would otherwise size the latches away from the master that the
# sign-off allowances name.
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "scan_stitch: $total flops in $chain_count chains, lengths [lsort -integer -unique $lengths], [dict size $branches] clock branches, $lockup_count lockup latches"
save_stage scan_stitch

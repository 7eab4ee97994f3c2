source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl
source $flow_dir/eco_common.tcl

set release_dir [env_or ECO_RELEASE_FLOW $project_dir/build/flow]
set reference_netlist [env_or ECO_NETLIST $project_dir/build/eco/synth/invermere_me.v]

# release 1.1 routed database
set_thread_count $threads
read_libraries
read_db $release_dir/final.odb
read_modes 1
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_adjustment
global_route -start_incremental

# registers by their RTL name, without the cell kind that synthesis appends
set registers [dict create]
foreach inst [$block getInsts] {
  if {[pin_of $inst CLK] ne "" && [regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "functional_eco: no register $name"
  }
  return [dict get $registers $name]
}

proc output_of {inst pin} {
  return [[pin_of $inst $pin] getNet]
}

proc driver_cell {net} {
  lassign [net_driver $net] kind driver
  if {$kind ne "pin"} {
    error "functional_eco: net [$net getName] has no driving cell"
  }
  return [$driver getInst]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "functional_eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

# pins of a cell whose names match a pattern
proc pins_matching {inst pattern} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# inverter on a net whose output reaches the given cell
proc inverter_into {net inst} {
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match INV* [[$cell getMaster] getName]]} {
      set output [output_of $cell Y]
      foreach load [$output getITerms] {
        if {[$load getInst] eq $inst} {
          return $cell
        }
      }
    }
  }
  return {}
}

# every net whose pins change is noted, so that its wires are routed again
set changed_nets [dict create]
proc touch {net} {
  global changed_nets
  if {$net ne "NULL" && $net ne ""} {
    dict set changed_nets [$net getName] $net
  }
}

proc attach {term net} {
  touch [$term getNet]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

set new_cells {}
proc add_cell {master name connections} {
  global db new_cells
  set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] $name]
  foreach {pin net} $connections {
    attach [pin_of $inst $pin] $net
  }
  lappend new_cells $inst
  return $inst
}

# new registers take the names that synthesis gives the patched RTL's
set channel [open $reference_netlist]
set reference_text [read $channel]
close $channel
proc reference_register {name} {
  global reference_text
  set pattern {\\(}
  append pattern [regsub -all {[][$.]} $name {\\&}] {\$_[A-Z0-9_]+_) }
  if {![regexp $pattern $reference_text -> full]} {
    error "functional_eco: the reference netlist has no register $name"
  }
  return [string map {[ \\[ ] \\]} $full]
}

set inverter INVx1_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L

# header decode into the pending bank
# The pending bank loads through AO32 gates: the load enable and the header
# bit in the AND3 term, the inverted enable and the held value in the AND2
# term. The limit's flops load through the same enables.
set pend_sample [register {u_intake.pend_tag[7]}]
set pend_select [driver_cell [output_of $pend_sample D]]
expect_master $pend_select AO32*
set held_inverter [inverter_into [output_of $pend_sample QN] $pend_select]
if {$held_inverter eq ""} {
  error "functional_eco: [$pend_select getName] does not hold [$pend_sample getName]"
}
set held_net [output_of $held_inverter Y]
set load_enable {}
foreach iterm [pins_matching $pend_select A?] {
  set shared 0
  foreach other [pins_matching $pend_select A?] {
    if {$other ne $iterm && [$other getNet] eq [$iterm getNet]} {
      set shared 1
    }
  }
  if {!$shared} {
    set load_enable [$iterm getNet]
  }
}
set hold_enable {}
foreach iterm [pins_matching $pend_select B?] {
  if {[$iterm getNet] ne $held_net} {
    set hold_enable [$iterm getNet]
  }
}
if {$load_enable eq "" || $hold_enable eq ""} {
  error "functional_eco: no load enable found at [$pend_select getName]"
}

# Header bits 42:40 are selected from the entry register or the port
# register for the sample path already. The OAI22 that selects a bit reads
# both flops' inverted outputs, so it gives the bit itself.
proc header_bit {bit} {
  set entry_net [output_of [register "u_intake.entry_beat\[0\]\[$bit\]"] QN]
  set port_net [output_of [register "u_intake.port_data\[$bit\]"] QN]
  foreach iterm [$entry_net getITerms] {
    set cell [$iterm getInst]
    foreach other [$cell getITerms] {
      if {[$other getNet] eq $port_net && [string match OAI22* [[$cell getMaster] getName]]} {
        return [output_of $cell Y]
      }
    }
  }
  error "functional_eco: no select gate of header bit $bit"
}
set header {}
foreach bit {40 41 42} {
  lappend header [header_bit $bit]
}

# limits 0 and 5 to 7 are taken as 4
set header_2_low [new_net eco_net_limit_header_2_low]
add_cell $inverter eco_limit_header_2_low [list A [lindex $header 2] Y $header_2_low]
set header_low_zero [new_net eco_net_limit_header_low_zero]
add_cell NOR2x1_ASAP7_75t_L eco_limit_header_low_zero [list A [lindex $header 0] B [lindex $header 1] Y $header_low_zero]

# the three banks, three flops each
foreach bit {0 1 2} {
  set pend_next($bit) [new_net eco_net_pend_limit_next_$bit]
  set pend_qn($bit) [new_net eco_net_pend_limit_qn_$bit]
  set pend_q($bit) [new_net eco_net_pend_limit_q_$bit]
  set job_qn($bit) [new_net eco_net_job_limit_qn_$bit]
  set job_q($bit) [new_net eco_net_job_limit_q_$bit]
  set limit_qn($bit) [new_net eco_net_limit_qn_$bit]
  set match($bit) [new_net eco_net_limit_match_$bit]

  set pend_flop($bit) [add_cell $scan_flop [reference_register "u_intake.pend_limit\[$bit\]"] \
    [list D $pend_next($bit) QN $pend_qn($bit)]]
  add_cell $inverter eco_pend_limit_q_$bit [list A $pend_qn($bit) Y $pend_q($bit)]
  set job_flop($bit) [add_cell $scan_flop [reference_register "u_intake.job_limit\[$bit\]"] \
    [list D $pend_q($bit) QN $job_qn($bit)]]
  add_cell $inverter eco_job_limit_q_$bit [list A $job_qn($bit) Y $job_q($bit)]
  set limit_flop($bit) [add_cell $scan_flop [reference_register "u_ctrl.limit\[$bit\]"] \
    [list D $job_q($bit) QN $limit_qn($bit)]]
}
add_cell AO32x1_ASAP7_75t_L eco_pend_limit_next_0 [list A1 $load_enable A2 $header_2_low A3 [lindex $header 0] \
  B1 $hold_enable B2 $pend_q(0) Y $pend_next(0)]
add_cell AO32x1_ASAP7_75t_L eco_pend_limit_next_1 [list A1 $load_enable A2 $header_2_low A3 [lindex $header 1] \
  B1 $hold_enable B2 $pend_q(1) Y $pend_next(1)]
add_cell AO222x2_ASAP7_75t_L eco_pend_limit_next_2 [list A1 $load_enable A2 [lindex $header 2] \
  B1 $load_enable B2 $header_low_zero C1 $hold_enable C2 $pend_q(2) Y $pend_next(2)]

# end test
# iteration == 4 is the AND3 term of an AO32 in the finish logic, read on the
# count's inverted outputs, bit 2 through one more inverter. Its three pins
# take the bitwise match of the count and the limit instead.
foreach bit {0 1 2} {
  set count_qn($bit) [output_of [register "u_ctrl.iteration\[$bit\]"] QN]
}
set finish_gate {}
foreach iterm [$count_qn(0) getITerms] {
  set cell [$iterm getInst]
  if {[string match AO32* [[$cell getMaster] getName]] && [string match A? [[$iterm getMTerm] getName]]} {
    foreach other [pins_matching $cell A?] {
      if {[$other getNet] eq $count_qn(1)} {
        set finish_gate $cell
      }
    }
  }
}
if {$finish_gate eq ""} {
  error "functional_eco: no end test on u_ctrl.iteration"
}
set count_2_inverter [inverter_into $count_qn(2) $finish_gate]
if {$count_2_inverter eq ""} {
  error "functional_eco: [$finish_gate getName] does not read u_ctrl.iteration\[2\]"
}
set end_pins {}
foreach iterm [pins_matching $finish_gate A?] {
  set net [$iterm getNet]
  if {$net eq $count_qn(0)} {
    lappend end_pins $iterm 0
  } elseif {$net eq $count_qn(1)} {
    lappend end_pins $iterm 1
  } elseif {$net eq [output_of $count_2_inverter Y]} {
    lappend end_pins $iterm 2
  }
}
if {[llength $end_pins] != 6} {
  error "functional_eco: the AND3 term of [$finish_gate getName] is not iteration == 4"
}
foreach bit {0 1 2} {
  add_cell XNOR2x1_ASAP7_75t_L eco_limit_match_$bit [list A $count_qn($bit) B $limit_qn($bit) Y $match($bit)]
}
foreach {iterm bit} $end_pins {
  attach $iterm $match($bit)
}

# IDCODE version 2
# Capture loads bit 28 with 1 and bit 29 with 0 in version 1, and the reverse
# in version 2, while both shift from the bit above. The two next-state
# gates therefore trade flops, and each gate's shift input moves to the bit
# above its new flop: the OA21 (capture or shift, with IDCODE selected) goes
# to bit 29 and the NOR2 (shift without capture) to bit 28.
foreach bit {28 29 30} {
  set shift($bit) [register "u_tap.dr_shift\[$bit\]"]
}
set capture_one [driver_cell [output_of $shift(28) D]]
set capture_zero [driver_cell [output_of $shift(29) D]]
expect_master $capture_one OA21*
expect_master $capture_zero NOR2*
set shift_inverter [inverter_into [output_of $shift(29) QN] $capture_one]
if {$shift_inverter eq "" || [llength [[output_of $shift_inverter Y] getITerms]] != 2} {
  error "functional_eco: [$capture_one getName] does not shift u_tap.dr_shift\[29\] alone"
}
set zero_shift_pin {}
foreach iterm [pins_matching $capture_zero ?] {
  if {[$iterm getNet] eq [output_of $shift(30) QN]} {
    set zero_shift_pin $iterm
  }
}
if {$zero_shift_pin eq ""} {
  error "functional_eco: [$capture_zero getName] does not shift u_tap.dr_shift\[30\]"
}
set one_next [output_of $shift(28) D]
set zero_next [output_of $shift(29) D]
attach [pin_of $shift(28) D] $zero_next
attach [pin_of $shift(29) D] $one_next
attach $zero_shift_pin [output_of $shift(29) QN]
attach [single_input $shift_inverter] [output_of $shift(30) QN]

# cells left without a load
# Such a cell is disconnected and left in place, and its inputs are checked
# in turn.
proc unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set unloaded_cells {}
set pending [dict keys $changed_nets]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || ![unloaded $net]} {
    continue
  }
  lassign [net_driver $net] kind driver
  if {$kind ne "pin"} {
    continue
  }
  set cell [$driver getInst]
  if {[dict exists $new_names [$cell getName]] || [pin_of $cell CLK] ne ""} {
    continue
  }
  set live 0
  foreach iterm [$cell getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  lappend unloaded_cells $cell
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    touch $net
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset changed_nets [$net getName]
      odb::dbNet_destroy $net
    } else {
      lappend pending [$net getName]
    }
  }
}
foreach cell $unloaded_cells {
  puts "functional_eco: unloaded and disconnected [$cell getName] ([[$cell getMaster] getName])"
}

# placement
# Each new cell is aimed at the middle of the cells it connects to, found in
# a few rounds because new cells connect to each other. Clock and scan nets
# are left out, and a net of many pins counts by its driver alone.
set location [dict create]
foreach inst $new_cells {
  dict set location [$inst getName] {}
}
proc cell_centre {inst} {
  global location
  set name [$inst getName]
  if {[dict exists $location $name]} {
    return [dict get $location $name]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI} || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set ends {}
      if {[llength [$net getITerms]] > 8} {
        lassign [net_driver $net] kind driver
        if {$kind eq "pin"} {
          set ends [list $driver]
        }
      } else {
        set ends [$net getITerms]
      }
      foreach other $ends {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        set centre [cell_centre $cell]
        if {$centre eq ""} {
          continue
        }
        incr sum_x [lindex $centre 0]
        incr sum_y [lindex $centre 1]
        incr count
      }
    }
    if {$count} {
      dict set location [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# scan chains as release 1.1 left them
set chain_of [dict create]
set chain_length {}
set lockups_before 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [walk_chain $chain] elements lockups status
  if {$status ne "ok"} {
    error "functional_eco: chain $chain of release 1.1: $status"
  }
  incr lockups_before $lockups
  set length 0
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      dict set chain_of [[lindex $element 1] getName] $chain
      incr length
    }
  }
  lappend chain_length $length
}

# first pin on a chain element's output net that leads on to the next
# element. Repair buffers ahead of the next element are taken along only if
# they drive nothing else.
proc scan_exit {net port} {
  foreach bterm [$net getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match [lockup_pattern] $master])} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![is_buffer $inst]} {
      continue
    }
    set output [output_of $inst Y]
    set exit [scan_exit $output $port]
    if {$exit ne ""} {
      if {[llength [$output getITerms]] + [llength [$output getBTerms]] == 2} {
        return $iterm
      }
      return $exit
    }
  }
  return {}
}

# a new flop goes in right behind a flop of its own clock branch
proc insert_behind {inst neighbour chain} {
  set exit [scan_exit [output_of $neighbour QN] "scan_out\[$chain\]"]
  if {$exit eq ""} {
    error "functional_eco: no chain element behind [$neighbour getName]"
  }
  set net [$exit getNet]
  attach $exit [output_of $inst QN]
  attach [pin_of $inst SI] $net
}

proc distance {inst target} {
  set centre [cell_centre $inst]
  return [expr {abs([lindex $centre 0] - [lindex $target 0]) + abs([lindex $centre 1] - [lindex $target 1])}]
}

# bank flops: the pending bank by name on the ungated branch, the two gated
# banks by their gate
proc bank_flops {sample pattern} {
  global chain_of
  set branch [flop_branch $sample]
  set flops {}
  foreach inst [scan_flops] {
    set name [$inst getName]
    if {[dict exists $chain_of $name] && [string match $pattern $name] && [flop_branch $inst] eq $branch} {
      lappend flops $inst
    }
  }
  return $flops
}
set banks [list \
  pend_flop [bank_flops $pend_sample {u_intake.pend_*}] \
  job_flop [bank_flops [register {u_intake.job_tag[0]}] *] \
  limit_flop [bank_flops [register {u_ctrl.tag[0]}] *]]

# Each new flop takes the clock and scan enable nets of the nearest flop of
# its bank, and joins the shortest chain that holds its bank, beside the
# nearest bank flop there.
set new_flops {}
foreach {array flops} $banks {
  foreach bit {0 1 2} {
    set inst [set ${array}($bit)]
    set target [dict get $location [$inst getName]]
    set nearest {}
    set scan_neighbour {}
    foreach flop $flops {
      set chain [dict get $chain_of [$flop getName]]
      set key [list [lindex $chain_length $chain] [distance $flop $target]]
      if {$nearest eq "" || [lindex $key 1] < [lindex $nearest 0]} {
        set nearest [list [lindex $key 1] $flop]
      }
      if {$scan_neighbour eq "" || [lindex $key 0] < [lindex $scan_neighbour 0] ||
          ([lindex $key 0] == [lindex $scan_neighbour 0] && [lindex $key 1] < [lindex $scan_neighbour 1])} {
        set scan_neighbour [list {*}$key $flop $chain]
      }
    }
    set clock_flop [lindex $nearest 1]
    attach [pin_of $inst CLK] [output_of $clock_flop CLK]
    attach [pin_of $inst SE] [output_of $clock_flop SE]
    lassign $scan_neighbour length - neighbour chain
    insert_behind $inst $neighbour $chain
    dict set chain_of [$inst getName] $chain
    lset chain_length $chain [expr {$length + 1}]
    lappend new_flops $inst
    puts "functional_eco: [$inst getName] on [[output_of $inst CLK] getName] ([join [flop_branch $inst] { }]),\
chain $chain behind [$neighbour getName]"
  }
}

# Chains may differ by two flops at most. A chain that the new flops made
# longer gives its last flop to the shortest chain, behind that chain's last
# flop, with a lockup latch where the two flops' branches differ.
set lockup [$db findMaster $lockup_master]
set lockups_added 0
set flops_moved 0
while {[tcl::mathfunc::max {*}$chain_length] - [tcl::mathfunc::min {*}$chain_length] > 2} {
  set long [lsearch -exact $chain_length [tcl::mathfunc::max {*}$chain_length]]
  set short [lsearch -exact $chain_length [tcl::mathfunc::min {*}$chain_length]]
  set long_flops [lmap element [lindex [walk_chain $long] 0] {
    if {[lindex $element 0] ne "flop"} continue
    lindex $element 1
  }]
  set short_flops [lmap element [lindex [walk_chain $short] 0] {
    if {[lindex $element 0] ne "flop"} continue
    lindex $element 1
  }]
  set moved [lindex $long_flops end]
  set tail [lindex $short_flops end]

  set exit [scan_exit [output_of $moved QN] "scan_out\[$long\]"]
  attach $exit [[pin_of $moved SI] getNet]
  set exit [scan_exit [output_of $tail QN] "scan_out\[$short\]"]
  set net [$exit getNet]
  if {[flop_branch $moved] ne [flop_branch $tail]} {
    set latch [add_cell $lockup_master "scan_lockup_eco_$lockups_added" \
      [list D $net CLK [output_of $tail CLK] Q [new_net "scan_lockup_eco_${lockups_added}_q"]]]
    $latch setDoNotTouch 1
    dict set location [$latch getName] [cell_centre $tail]
    set net [output_of $latch Q]
    incr lockups_added
  }
  attach [pin_of $moved SI] $net
  attach $exit [output_of $moved QN]
  lset chain_length $long [expr {[lindex $chain_length $long] - 1}]
  lset chain_length $short [expr {[lindex $chain_length $short] + 1}]
  incr flops_moved
  puts "functional_eco: [$moved getName] moved from the end of chain $long to the end of chain $short"
}

# legal sites in place of fill
index_fill
set order [lsort -command {apply {{a b} {
  expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}}} $new_cells]
foreach inst $order {
  lassign [dict get $location [$inst getName]] x y
  place_in_fill $inst $x $y
}
set moved [legalize_new_cells $new_cells]
if {[llength $moved]} {
  error "functional_eco: legalization moved [join $moved {, }]"
}
filler_placement -prefix ECO_FILLER_ $fill_cells
set refilled 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr refilled
  }
}
global_connect

set channel [open $out_dir/removed_fill_functional_eco.txt w]
foreach name $removed_fill {
  puts $channel [string map {\\ {}} $name]
}
close $channel

# wires of every net whose pins changed are routed again
set rerouted {}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [string map {\\ {}} $name]
}
set channel [open $out_dir/rerouted_functional_eco.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel

set report $out_dir/congestion_functional_eco.rpt
file delete $report
clear_route_markers
global_route -end_incremental -congestion_report_file $report
set overflowed [overflowed_edges $report]

# figures
set kinds [dict create]
foreach inst $new_cells {
  dict incr kinds [[$inst getMaster] getName]
}
set channel [open $out_dir/cells_functional_eco.txt w]
foreach inst $new_cells {
  puts $channel "[string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
}
close $channel
dict for {master count} $kinds {
  puts "functional_eco: added $count $master"
}
set lengths {}
set lockups_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [walk_chain $chain] elements lockups status
  if {$status ne "ok"} {
    error "functional_eco: chain $chain: $status"
  }
  incr lockups_after $lockups
  lappend lengths [llength [lsearch -all -index 0 $elements flop]]
}
puts "functional_eco: [llength $new_cells] cells added, [llength $unloaded_cells] left without a load"
puts "functional_eco: [llength $removed_fill] fill cells removed, $refilled placed in the gaps"
puts "functional_eco: chain lengths $lengths, $flops_moved flops moved, lockup latches $lockups_before before and $lockups_after after ($lockups_added added)"
puts "functional_eco: [llength $rerouted] nets routed again"
puts "functional_eco: global route overflow $overflowed gcell edges"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  error "functional_eco: chains differ by more than two flops"
}
if {$overflowed} {
  error "functional_eco: the incremental global route ends with $overflowed overflowed gcell edges"
}
save_stage functional_eco

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl
source $flow_dir/eco_common.tcl

# Revision B0: spare groups and the IDCODE version field added to a
# signed-off routed database.
# Every cell that the revision's netlist names spare_* or u_tap.u_version_*
# is created with its name and connections. The TAP registers whose next
# state reads the version field take their new input logic from that
# netlist, copied gate by gate, and the gates that fed them before stay
# where they are. New cells stand only where fill stood. The
# stage saves its database under the first ECO stage's name, so that release
# 1.2's routing, repair and final stages run on it unchanged.

set start_dir [env_or REVISION_START_FLOW $project_dir/build/eco/flow]
set revision_netlist [env_or ECO_NETLIST $project_dir/build/b0/synth/invermere_me.v]
set group_file [env_or REVISION_GROUPS $project_dir/b0/spare_groups.txt]

set_thread_count $threads
read_libraries
read_db $start_dir/final.odb
read_modes 1
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_adjustment
global_route -start_incremental

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# the revision's netlist
# Each cell line is followed by one line a pin, as synthesis writes them.
set cell_master [dict create]
set cell_pins [dict create]
set net_driver [dict create]
set channel [open $revision_netlist]
set current {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s+\($} $line -> master name]} {
    set current [plain $name]
    dict set cell_master $current $master
    dict set cell_pins $current {}
  } elseif {$current ne "" && [regexp {^\s+\.([A-Za-z0-9_]+)\((.*)\),?$} $line -> pin net]} {
    # macros are never part of the logic that the stage copies
    set master [$db findMaster [dict get $cell_master $current]]
    if {[$master isBlock]} {
      continue
    }
    set net [string trim [plain $net]]
    dict lappend cell_pins $current $pin $net
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "revision_b0: [dict get $cell_master $current] has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      dict set net_driver $net [list $current $pin]
    }
  } elseif {[regexp {^\s+\);$} $line]} {
    set current {}
  }
}
close $channel
puts "revision_b0: [dict size $cell_master] cells in [file tail $revision_netlist]"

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
  if {$net eq "NULL"} {
    error "revision_b0: net $name exists"
  }
  touch $net
  return $net
}

set new_cells {}
proc new_cell {master name} {
  global db new_cells
  set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "revision_b0: cannot create $name ($master)"
  }
  lappend new_cells $inst
  return $inst
}

# 1. spare groups and version cells, by name
# Their nets are named after the pin that drives them.
set named {}
dict for {name master} $cell_master {
  if {[string match spare_* $name] || [string match u_tap.u_version_* $name]} {
    lappend named $name
  }
}
set named [lsort $named]
set named_net [dict create]
proc named_net {net} {
  global named_net net_driver
  if {![dict exists $named_net $net]} {
    lassign [dict get $net_driver $net] driver pin
    dict set named_net $net [new_net "${driver}_$pin"]
  }
  return [dict get $named_net $net]
}
foreach name $named {
  new_cell [dict get $cell_master $name] $name
}
set open_outputs 0
foreach name $named {
  set inst [$block findInst [db_name $name]]
  foreach {pin net} [dict get $cell_pins $name] {
    if {$net eq ""} {
      incr open_outputs
      continue
    }
    if {![dict exists $net_driver $net]} {
      error "revision_b0: $name/$pin is on $net, which no cell drives"
    }
    lassign [dict get $net_driver $net] driver
    if {[lsearch -exact $named $driver] < 0} {
      error "revision_b0: $name/$pin is driven by $driver, outside the spare and version cells"
    }
    attach [pin_of $inst $pin] [named_net $net]
  }
}

# spare groups by name
set groups [dict create]
foreach name $named {
  if {[regexp {^(spare_[^.]+)\.} $name -> group]} {
    dict lappend groups $group [$block findInst [db_name $name]]
  }
}

# 2. the TAP's capture of the version field
# Registers are found by their RTL name, without the cell kind that
# synthesis appends, in the netlist and in the database alike.
set db_registers [dict create]
foreach inst [$block getInsts] {
  if {[pin_of $inst CLK] ne "" && [regexp {^(.*)\$_[A-Z0-9_]+_$} [plain [$inst getName]] -> name]} {
    dict set db_registers $name $inst
  }
}
set netlist_registers [dict create]
dict for {name master} $cell_master {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    dict set netlist_registers $register $name
  }
}

# A net of the netlist is found in the database where a register, a new
# cell or a port drives it. Other gates are copied, and their copies are
# named after the register whose logic they serve first.
set copied [dict create]
set copy_count 0
set cone_cells {}
proc database_net {net prefix} {
  global net_driver cell_master cell_pins named db_registers copied copy_count cone_cells block
  if {![dict exists $net_driver $net]} {
    set bterm [$block findBTerm [db_name $net]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "revision_b0: no driver of $net"
    }
    # an input port meets its buffer alone, so the copy reads the buffer
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [[pin_of [[lindex $loads 0] getInst] Y] getNet]
    }
    return $port_net
  }
  lassign [dict get $net_driver $net] driver pin
  if {[lsearch -exact $named $driver] >= 0} {
    return [named_net $net]
  }
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $driver -> register]} {
    if {![dict exists $db_registers $register]} {
      error "revision_b0: the database has no register $register"
    }
    set term [pin_of [dict get $db_registers $register] $pin]
    if {$term eq "" || [$term getNet] eq "NULL"} {
      error "revision_b0: register $register has no net on $pin"
    }
    return [$term getNet]
  }
  if {[dict exists $copied $driver]} {
    return [[pin_of [dict get $copied $driver] $pin] getNet]
  }
  set master [dict get $cell_master $driver]
  if {[[[ord::get_db] findMaster $master] isSequential]} {
    error "revision_b0: $driver ($master) is a register without an RTL name"
  }
  set inst [new_cell $master "${prefix}_$copy_count"]
  incr copy_count
  lappend cone_cells $inst
  dict set copied $driver $inst
  foreach {cell_pin cell_net} [dict get $cell_pins $driver] {
    if {$cell_net eq ""} {
      continue
    }
    set mterm [[$inst getMaster] findMTerm $cell_pin]
    if {[$mterm getIoType] eq "OUTPUT"} {
      attach [pin_of $inst $cell_pin] [new_net "${prefix}_${copy_count}_$cell_pin"]
    }
  }
  foreach {cell_pin cell_net} [dict get $cell_pins $driver] {
    if {$cell_net eq ""} {
      continue
    }
    set mterm [[$inst getMaster] findMTerm $cell_pin]
    if {[$mterm getIoType] ne "OUTPUT"} {
      attach [pin_of $inst $cell_pin] [database_net $cell_net $prefix]
    }
  }
  return [[pin_of $inst $pin] getNet]
}

set version_registers {}
foreach bit {28 29 30 31} {
  lappend version_registers "u_tap.dr_shift\[$bit\]"
}
set old_inputs {}
foreach register $version_registers {
  if {![dict exists $netlist_registers $register] || ![dict exists $db_registers $register]} {
    error "revision_b0: register $register is missing"
  }
  set netlist_name [dict get $netlist_registers $register]
  set d_net [dict get [dict get $cell_pins $netlist_name] D]
  set net [database_net $d_net b0_version]
  set term [pin_of [dict get $db_registers $register] D]
  lappend old_inputs [$term getNet]
  attach $term $net
}

# hold cells ahead of the version registers
# The copied logic is shorter than what it replaced, and these paths would
# otherwise set the block's smallest hold margin at SS.
set hold_cells_added {}
foreach register $version_registers {
  set term [pin_of [dict get $db_registers $register] D]
  regexp {\[([0-9]+)\]} $register -> bit
  set cell [new_cell HB1xp67_ASAP7_75t_L "b0_version_hold_$bit"]
  lappend cone_cells $cell
  lappend hold_cells_added $cell
  set net [$term getNet]
  attach [pin_of $cell A] $net
  attach $term [new_net "b0_version_hold_${bit}_Y"]
  attach [pin_of $cell Y] [$term getNet]
}

# gates left without a load
# They stay in place and connected on their inputs, so that no net is left
# undriven; only their outputs have lost their loads.
set unloaded_cells {}
foreach net $old_inputs {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    lassign [net_driver $net] kind driver
    if {$kind eq "pin"} {
      lappend unloaded_cells [$driver getInst]
    }
  }
}
foreach cell $unloaded_cells {
  puts "revision_b0: [plain [$cell getName]] ([[$cell getMaster] getName]) now drives nothing"
}

# 3. placement
# Each group's cells take the fill nearest its point of the grid, the
# largest first. The version cells go beside the registers they feed, and
# each copied gate to the middle of the cells it connects to.
set group_points [dict create]
set channel [open $group_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^(spare_\S+)\s+(\S+)\s+(\S+)$} $line -> group x y]} {
    dict set group_points $group [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $channel
if {[lsort [dict keys $group_points]] ne [lsort [dict keys $groups]]} {
  error "revision_b0: the grid has [dict size $group_points] points and the netlist [dict size $groups] groups"
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_width {cells} {
  return [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} $cells]
}

index_fill
dict for {group cells} $groups {
  lassign [dict get $group_points $group] x y
  foreach inst [by_width $cells] {
    place_in_fill $inst $x $y
  }
}

set tap_x 0
set tap_y 0
foreach register $version_registers {
  lassign [cell_centre [dict get $db_registers $register]] x y
  incr tap_x $x
  incr tap_y $y
}
set tap_x [expr {$tap_x / 4}]
set tap_y [expr {$tap_y / 4}]
set version_cells {}
foreach name $named {
  if {[string match u_tap.u_version_* $name]} {
    lappend version_cells [$block findInst [db_name $name]]
  }
}
foreach inst [by_width $version_cells] {
  place_in_fill $inst $tap_x $tap_y
}

# the copied gates, aimed at the middle of their placed neighbours
set location [dict create]
foreach inst $cone_cells {
  dict set location [$inst getName] [list $tap_x $tap_y]
}
proc aim {inst} {
  global location
  set name [$inst getName]
  if {[dict exists $location $name]} {
    return [dict get $location $name]
  }
  return [cell_centre $inst]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $cone_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set ends [$net getITerms]
      if {[llength $ends] > 8} {
        lassign [net_driver $net] kind driver
        set ends [expr {$kind eq "pin" ? [list $driver] : {}}]
      }
      foreach other $ends {
        set cell [$other getInst]
        if {$cell ne $inst} {
          lassign [aim $cell] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      dict set location [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst [by_width $cone_cells] {
  lassign [dict get $location [$inst getName]] x y
  place_in_fill $inst $x $y
}

# Every cell but the new ones is locked while these are legalized with the
# padding that placement gave. The grade's hold buffers abut their
# neighbours, so placement is then checked without the padding.
proc legalize_revision_cells {new_cells} {
  global cell_padding
  set new [dict create]
  foreach inst $new_cells {
    dict set new [$inst getName] [$inst getLocation]
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left $cell_padding -right $cell_padding
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst $new_cells {
    if {[$inst getLocation] ne [dict get $new [$inst getName]]} {
      lappend moved [$inst getName]
    }
  }
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose
  return $moved
}
set moved [legalize_revision_cells $new_cells]
if {[llength $moved]} {
  error "revision_b0: legalization moved [join $moved {, }]"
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
  puts $channel [plain $name]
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
  lappend rerouted [plain $name]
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
  puts $channel "[plain [$inst getName]] [[$inst getMaster] getName]"
}
close $channel
dict for {master count} $kinds {
  puts "revision_b0: added $count $master"
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [walk_chain $chain] elements lockups status
  if {$status ne "ok"} {
    error "revision_b0: chain $chain: $status"
  }
  lappend lengths [llength [lsearch -all -index 0 $elements flop]]
}
puts "revision_b0: [dict size $groups] spare groups, [llength $version_cells] version cells, [expr {[llength $cone_cells] - [llength $hold_cells_added]}] gates copied into the TAP, [llength $hold_cells_added] hold cells, [llength $unloaded_cells] old gates left without a load"
puts "revision_b0: [llength $new_cells] cells added, $open_outputs outputs left open"
puts "revision_b0: [llength $removed_fill] fill cells removed, $refilled placed in the gaps"
puts "revision_b0: chain lengths $lengths"
puts "revision_b0: [llength $rerouted] nets routed again"
puts "revision_b0: global route overflow $overflowed gcell edges"
if {$overflowed} {
  error "revision_b0: the incremental global route ends with $overflowed overflowed gcell edges"
}
save_stage functional_eco

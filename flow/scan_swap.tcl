source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl

open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# TAP clock flops and first synchronizer stages stay plain and off the chains
set swapped 0
set to_swap {}
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> flop suffix]} {
    continue
  }
  if {![dict exists $scan_flop_map $flop]} {
    dict incr kept "no scan twin"
    continue
  }
  set root [lindex [flop_branch $inst] 0]
  if {[lsearch -exact $scan_clocks $root] < 0} {
    dict incr kept "clock $root"
    continue
  }
  if {[is_sync_first_stage $inst]} {
    dict incr kept "synchronizer first stage"
    puts "scan_swap: keeping synchronizer stage [$inst getName]"
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    dict incr kept "excluded by name"
    continue
  }
  lappend to_swap $inst [dict get $scan_flop_map $flop]_$suffix
}

# the scan masters have two more pins, which swapMaster refuses, so each flop
# is made anew under its own name.
foreach {inst scan_name} $to_swap {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach {pin net} $connections {
    [pin_of $scan_inst $pin] connect $net
  }
  [pin_of $scan_inst SE] connect $enable_net
  incr swapped
}
global_connect

# flops without scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQx4* $master] || [string match DFFLQx4* $master]} {
    error "scan_swap: [$inst getName] is $master, which has no scan twin"
  }
}

puts "scan_swap: $swapped flops swapped"
dict for {reason count} $kept {
  puts "scan_swap: $count kept plain ($reason)"
}
save_stage scan_swap

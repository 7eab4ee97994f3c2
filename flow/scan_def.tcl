source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl

set stage [env_or SCAN_DEF_STAGE final]
set output [env_or SCAN_DEF_FILE $out_dir/scan_chains.txt]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_db $out_dir/$stage.odb

set file [open $output w]
puts $file "# scan chains of $top, written by flow/scan_def.tcl from $stage.odb"
puts $file "# Every scan flop is SDFH, whose only output is QN, so each flop inverts the"
puts $file "# shifted bit and a lockup latch does not. The parity column counts the"
puts $file "# inversions from that element to scan_out: a bit held in a flop of parity 1"
puts $file "# leaves the chain inverted."
puts $file "# Shift with scan_en high, test mode set and clk and clk_ring pulsed together."
puts $file ""
set failures 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [walk_chain $chain] elements lockups status
  set length 0
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      incr length
    }
  }
  if {$status ne "ok"} {
    incr failures
  }
  set inverters [expr {[llength $elements] - $length - $lockups}]
  puts $file "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] length $length lockups $lockups inverting [expr {($length + $inverters) % 2}] status $status"
  set remaining 0
  foreach element $elements {
    if {[lindex $element 0] ne "lockup"} {
      incr remaining
    }
  }
  set position 0
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "inverter"} {
      lassign {- -} root gate
    } else {
      lassign [flop_branch $inst] root gate
    }
    set parity [expr {$remaining % 2}]
    puts $file [format "  %5d %-6s %-60s %-22s %s %s %d" $position $kind [$inst getName] \
      [[$inst getMaster] getName] $root $gate $parity]
    if {$kind ne "lockup"} {
      incr remaining -1
    }
    incr position
  }
  puts $file ""
}
close $file
puts "scan_def: $chain_count chains written to $output"
if {$failures} {
  error "scan_def: $failures chains are broken"
}

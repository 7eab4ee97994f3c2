# a late macro clock for the figures check

lassign $argv good bad pattern
if {$pattern eq ""} {
  set pattern macro_clock_u_cur_0_u_mem*
}

set input [open $good]
set output [open $bad w]
set indices {}
set in_net 0
set in_resistors 0
set scaled 0
while {[gets $input line] >= 0} {
  set line [string trimright $line]
  if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name] && [string match $pattern $name]} {
    lappend indices $id
  }
  if {[regexp {^\*D_NET (\S+)} $line -> id]} {
    set in_net [expr {$id in $indices}]
    set in_resistors 0
  } elseif {$in_net && $line eq "*RES"} {
    set in_resistors 1
  } elseif {$in_net && $line eq "*END"} {
    set in_net 0
    set in_resistors 0
  } elseif {$in_resistors && [regexp {^(\d+) (\S+) (\S+) (\S+)$} $line -> number from to ohms]} {
    set line "$number $from $to [expr {$ohms * 100.0}]"
    incr scaled
  }
  puts $output $line
}
close $input
close $output
if {!$scaled} {
  puts stderr "clock_chain_damage: no resistor of $pattern found in $good"
  exit 1
}
puts "clock_chain_damage: $scaled resistors of [llength $indices] nets $pattern raised a hundredfold in $bad"

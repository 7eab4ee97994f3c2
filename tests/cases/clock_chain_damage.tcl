# a late macro clock for the figures check

lassign $argv good bad net_name
if {$net_name eq ""} {
  set net_name macro_clock_u_cur_0_u_mem_clk
}

set input [open $good]
set output [open $bad w]
set index ""
set in_net 0
set in_resistors 0
set scaled 0
while {[gets $input line] >= 0} {
  if {$index eq "" && [regexp {^(\*[0-9]+) (\S+)$} $line -> id name] && $name eq $net_name} {
    set index $id
  }
  if {[regexp {^\*D_NET (\S+)} $line -> id]} {
    set in_net [expr {$id eq $index}]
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
  puts stderr "clock_chain_damage: no resistor of $net_name found in $good"
  exit 1
}
puts "clock_chain_damage: $scaled resistors of $net_name raised a hundredfold in $bad"

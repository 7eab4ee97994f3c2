# copy of a netlist with the SE pin of the first clk gate in gates.txt tied low
#   tclsh tests/cases/gate_scan_cut.tcl NETLIST GATES_TXT OUTPUT

proc fail {message} {
  puts stderr "gate_scan_cut: $message"
  exit 1
}

lassign $argv netlist gates output
if {$output eq ""} {fail "usage: gate_scan_cut.tcl NETLIST GATES_TXT OUTPUT"}

set handle [open $gates]
set victim ""
while {[gets $handle line] >= 0} {
  if {[regexp {^gate (\S+) clock clk flops (\d+)} $line -> name flops] && $flops > 0} {
    set victim $name
    break
  }
}
close $handle
if {$victim eq ""} {fail "$gates lists no gate on clk with flops"}

set handle [open $netlist]
set text [read $handle]
close $handle

# the instance name as written, escaped or plain
set start [string first " \\$victim " $text]
if {$start < 0} {set start [string first " $victim " $text]}
if {$start < 0} {fail "$victim is not in $netlist"}
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {[regsub {\.SE\s*\([^)]*\)} $statement ".SE(1'b0)" changed] != 1} {fail "$victim has no SE pin"}

set handle [open $output w]
puts -nonewline $handle [string replace $text $start $end $changed]
close $handle
puts "gate_scan_cut: SE of $victim tied low in $output"

# one late clock gate branch for the figures check
# The output net of the gate with the most wire resistance is slowed, so that
# every flop behind that gate is clocked late.

lassign $argv good bad

proc gate_output {lines} {
  foreach line $lines {
    if {[regexp {^\*I \S+:GCLK O} $line]} {
      return 1
    }
  }
  return 0
}

# first pass: the gate output with the largest total resistance
set input [open $good]
set worst {}
set worst_ohms 0.0
set lines {}
set name {}
set in_resistors 0
set ohms_total 0.0
while {[gets $input line] >= 0} {
  set line [string trimright $line]
  if {[regexp {^\*D_NET (\S+)} $line -> name]} {
    set lines {}
    set ohms_total 0.0
  } elseif {$line eq "*RES"} {
    set in_resistors 1
  } elseif {$line eq "*END"} {
    if {[gate_output $lines] && $ohms_total > $worst_ohms} {
      set worst $name
      set worst_ohms $ohms_total
    }
    set in_resistors 0
  } elseif {$in_resistors && [regexp {^\d+ \S+ \S+ (\S+)$} $line -> ohms]} {
    set ohms_total [expr {$ohms_total + $ohms}]
  }
  lappend lines $line
}
close $input
if {$worst eq ""} {
  puts stderr "gated_clock_damage: no clock gate output with resistors in $good"
  exit 1
}

# second pass: that net's resistors raised a hundredfold
set input [open $good]
set output [open $bad w]
set in_net 0
set in_resistors 0
set scaled 0
while {[gets $input line] >= 0} {
  set line [string trimright $line]
  if {[regexp {^\*D_NET (\S+)} $line -> name]} {
    set in_net [expr {$name eq $worst}]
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
puts [format "gated_clock_damage: %d resistors of clock gate output %s (%.0f ohm) raised a hundredfold in %s" \
  $scaled $worst $worst_ohms $bad]

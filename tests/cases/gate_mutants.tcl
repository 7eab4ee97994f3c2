# copy of the RTL with the clock gates of one file damaged, for the gate checks
#   tclsh tests/cases/gate_mutants.tcl KIND FILE SOURCE_DIR OUTPUT_DIR
# ungated clocks the banks of FILE from their gate's input clock, no_reset
# takes the reset signals out of its gate enables, and open holds its gates
# open, which in mbist steps the BIST address in every cycle

proc fail {message} {
  puts stderr "gate_mutants: $message"
  exit 1
}

# start and end of the text inside the parentheses that open at index
proc parenthesized {text open} {
  set depth 0
  for {set i $open} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      ( {incr depth}
      ) {
        incr depth -1
        if {$depth == 0} {return [list [expr {$open + 1}] [expr {$i - 1}]]}
      }
    }
  }
  fail "unbalanced parentheses"
}

lassign $argv kind name source output
if {$kind ni {ungated no_reset open} || $output eq ""} {
  fail "usage: gate_mutants.tcl ungated|no_reset|open FILE SOURCE_DIR OUTPUT_DIR"
}
set path [file join $source $name]
if {![file readable $path]} {fail "cannot read $path"}

file delete -force $output
file mkdir $output
foreach file [glob -directory $source *.sv] {
  file copy $file $output
}

set handle [open $path]
set text [read $handle]
close $handle

# gate instances from the end, so that earlier offsets stay valid
set instances [regexp -all -inline -indices {\mclock_gate\s+\w+\s*\(} $text]
if {[llength $instances] == 0} {fail "$name has no clock_gate instance"}
set changes 0
set clocks {}
foreach range [lreverse $instances] {
  set open [expr {[lindex $range 1]}]
  lassign [parenthesized $text $open] first last
  set ports [string range $text $first $last]
  if {![regexp -indices {\.enable\s*\(} $ports enable_at]} {fail "a gate of $name has no enable"}
  lassign [parenthesized $ports [lindex $enable_at 1]] enable_first enable_last
  set enable [string range $ports $enable_first $enable_last]
  switch -- $kind {
    open {
      set ports [string replace $ports $enable_first $enable_last "1'b1"]
      incr changes
    }
    no_reset {
      set stripped [regsub -all {(^|[^!~\w])(rst\w*|\w*rst_n)\M} $enable "\\11'b0"]
      if {$stripped ne $enable} {
        set ports [string replace $ports $enable_first $enable_last $stripped]
        incr changes
      }
    }
    ungated {
      regexp {\.clk\s*\(\s*([^)]*?)\s*\)} $ports -> clock
      regexp {\.gated_clk\s*\(\s*([^)]*?)\s*\)} $ports -> gated
      lappend clocks $gated $clock
      continue
    }
  }
  set text [string replace $text $first $last $ports]
}
foreach {gated clock} $clocks {
  set pattern "@\\(\\s*posedge\\s+[string map {\[ \\\[ \] \\\]} $gated]\\s*\\)"
  set count [regsub -all $pattern $text "@(posedge $clock)" text]
  if {$count == 0} {fail "no block on $gated in $name"}
  incr changes $count
}
if {$changes == 0} {fail "$kind changes nothing in $name"}

set handle [open [file join $output $name] w]
puts -nonewline $handle $text
close $handle
puts "gate_mutants: $kind, $changes changes in $name"

# damaged copy of good views for check_views.tcl, which must fail lef_sides,
# liberty_ss, scan_chains, sdc_func, sdc_shift and scan_enable_ss on it
lassign $argv good damaged
set top invermere_me
file mkdir $damaged

proc slurp {file} {
  set input [open $file]
  set text [read $input]
  close $input
  return $text
}

proc spill {file text} {
  set output [open $file w]
  puts -nonewline $output $text
  close $output
}

# untouched views
foreach name [list $top.v ${top}_tt.lib ${top}_ff.lib ${top}_shift_tt.lib ${top}_shift_ff.lib ${top}_capture.sdc ${top}_mbist.sdc] {
  file link -symbolic [file join $damaged $name] [file normalize [file join $good $name]]
}

# fill valid pin mirrored onto the east edge
set lines {}
set width 0
set in_pin 0
foreach line [split [slurp [file join $good $top.lef]] \n] {
  regexp {^\s*SIZE\s+(\S+)\s+BY} $line -> width
  if {[regexp {^\s*PIN win_valid\s*$} $line]} {
    set in_pin 1
  } elseif {$in_pin && [regexp {^\s*END win_valid} $line]} {
    set in_pin 0
  } elseif {$in_pin && [regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x1 y1 x2 y2]} {
    set line [format "%s %.3f %s %.3f %s ;" $head [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2]
  }
  lappend lines $line
}
spill [file join $damaged $top.lef] [join $lines \n]

# first two flops of chain 3 swapped
set lines [split [slurp [file join $good scan_chains.txt]] \n]
set start [lsearch -regexp $lines {^chain 3 }]
set first [lsearch -regexp -start $start $lines {^\s+\d+ flop }]
set second [lsearch -regexp -start [expr {$first + 1}] $lines {^\s+\d+ flop }]
set pattern {^(\s+\d+ flop\s+)(\S+\s+\S+)(\s+.*)$}
regexp $pattern [lindex $lines $first] -> head_a cell_a tail_a
regexp $pattern [lindex $lines $second] -> head_b cell_b tail_b
lset lines $first "$head_a$cell_b$tail_a"
lset lines $second "$head_b$cell_a$tail_b"
spill [file join $damaged scan_chains.txt] [join $lines \n]

# result valid turned into an input
set text [slurp [file join $good ${top}_ss.lib]]
set at [string first {pin("res_valid")} $text]
set at [string first {direction : output;} $text $at]
spill [file join $damaged ${top}_ss.lib] [string replace $text $at [expr {$at + 18}] {direction : input;}]

# a register name from an older netlist
set text [slurp [file join $good ${top}_func.sdc]]
regsub {(\[get_pins \{[^\}/]+)/} $text {\1_old/} text
spill [file join $damaged ${top}_func.sdc] $text

# scan enable held in shift
spill [file join $damaged ${top}_shift.sdc] "[slurp [file join $good ${top}_shift.sdc]]\nset_case_analysis 1 \[get_ports scan_en\]\n"

# the functional model in place of the shift model
file copy [file join $good ${top}_ss.lib] [file join $damaged ${top}_shift_ss.lib]

# flops behind every clock gate cell of a flat netlist, traced through the
# clock buffers, with the probes and forces that the gate checks bind into
# their testbenches
#   tclsh tests/gates/netlist_gates.tcl NETLIST OUTPUT_DIR

proc fail {message} {
  puts stderr "netlist_gates: $message"
  exit 1
}

lassign $argv netlist output
if {$output eq ""} {fail "usage: netlist_gates.tcl NETLIST OUTPUT_DIR"}
if {![file readable $netlist]} {fail "cannot read $netlist"}

set handle [open $netlist]
set text [read $handle]
close $handle
if {![regexp -indices {\mmodule\s+invermere_me\M} $text module_at]} {fail "$netlist has no module invermere_me"}
set body_end [string first endmodule $text [lindex $module_at 1]]
if {$body_end < 0} {fail "$netlist: invermere_me has no endmodule"}
set header_end [string first ";" $text [lindex $module_at 1]]
set text [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text

# cells and nets
# escaped names end at white space, and every pin connects one net
set ports {}
array set cell_of {}
array set pins_of {}
array set loads {}
array set driver {}
set clock_cells {^(BUF|HB|CKINVDC|INV)}
set statements 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {continue}
  if {[regexp {^(input|output)\s+(\[[^\]]*\]\s*)?(\S+)$} $statement -> direction range name]} {
    if {$direction eq "input"} {lappend ports $name}
    continue
  }
  if {[regexp {^(wire|inout)\M} $statement]} {continue}
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    fail "assign $left = $right is not followed through; write the netlist without assigns"
  }
  if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\((.*)\)$} $statement -> cell name connections]} {
    fail "unparsed statement: [string range $statement 0 120]"
  }
  incr statements
  set cell_of($name) $cell
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)} $connections] {
    set net [string trim $net]
    if {$net eq ""} {continue}
    dict set pins $pin $net
    if {$pin in {Y GCLK QN Q}} {
      set driver($net) [list $name $pin]
    } else {
      lappend loads($net) [list $name $pin]
    }
  }
  set pins_of($name) $pins
}
puts "netlist_gates: $statements cells in $netlist"

proc pin_net {name pin} {
  global pins_of
  if {![dict exists $pins_of($name) $pin]} {return ""}
  return [dict get $pins_of($name) $pin]
}

# clock root of a net, back through buffers and inverters
proc clock_root {net} {
  global driver cell_of ports clock_cells
  for {set steps 0} {$steps < 64} {incr steps} {
    if {$net in $ports} {return $net}
    if {![info exists driver($net)]} {return "unknown"}
    lassign $driver($net) name pin
    if {![regexp $clock_cells $cell_of($name)]} {return "unknown"}
    set net [pin_net $name A]
  }
  return "unknown"
}

# loads of a gated clock, forward through buffers and inverters
proc clock_loads {net} {
  global loads cell_of clock_cells
  set flops {}
  set latches {}
  set others {}
  set inverted 0
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    if {![info exists loads($net)]} {continue}
    foreach load $loads($net) {
      lassign $load name pin
      set cell $cell_of($name)
      if {[regexp $clock_cells $cell] && $pin eq "A"} {
        set invert [regexp {^(INV|CKINVDC)} $cell]
        lappend queue [pin_net $name Y] [expr {$parity ^ $invert}]
      } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell] && $pin eq "CLK"} {
        lappend flops $name
        if {$parity} {incr inverted}
      } elseif {[regexp {^(DLL|DHL)} $cell] && $pin eq "CLK"} {
        lappend latches $name
      } else {
        lappend others "$name/$pin ($cell)"
      }
    }
  }
  return [list $flops $latches $others $inverted]
}

proc reference {name pin} {
  if {[string index $name 0] eq "\\"} {return "dut.$name .$pin"}
  return "dut.$name.$pin"
}

proc output_pin {name} {
  global pins_of
  if {[dict exists $pins_of($name) Q]} {return Q}
  return QN
}

# gates
set gates {}
foreach name [lsort [array names cell_of]] {
  if {![regexp {^ICGx} $cell_of($name)]} {continue}
  foreach pin {CLK ENA SE GCLK} {
    if {[pin_net $name $pin] eq ""} {fail "gate $name has no $pin connection"}
  }
  lassign [clock_loads [pin_net $name GCLK]] flops latches others inverted
  lappend gates [list $name [clock_root [pin_net $name CLK]] $flops $latches $others $inverted]
}
if {[llength $gates] == 0} {fail "no integrated clock gate (ICGx*) in $netlist"}

file mkdir $output
set list_handle [open [file join $output gates.txt] w]
set problems 0
set gated_flops 0
foreach gate $gates {
  lassign $gate name root flops latches others inverted
  puts $list_handle "gate [string trimleft $name \\] clock $root flops [llength $flops] latches [llength $latches] inverted $inverted other [llength $others]"
  foreach flop $flops {
    puts $list_handle "  flop [string trimleft $flop \\]"
  }
  foreach latch $latches {
    puts $list_handle "  latch [string trimleft $latch \\]"
  }
  foreach other $others {
    puts $list_handle "  other [string trimleft $other \\]"
  }
  incr gated_flops [llength $flops]
  if {[llength $flops] == 0 || $root eq "unknown" || $inverted} {incr problems}
}
close $list_handle

set probes {}
set low {}
set bist {}
set largest ""
set largest_count 0
set index 0
foreach gate $gates {
  lassign $gate name root flops latches others inverted
  set plain [string trimleft $name \\]
  lappend low "    force [reference $name ENA] = 1'b0;"
  if {[string match u_mbist.* $plain]} {
    lappend bist "    force [reference $name ENA] = 1'b1;"
  }
  if {$root eq "clk" && [llength $flops] > $largest_count} {
    set largest $name
    set largest_count [llength $flops]
  }
  if {[llength $flops] == 0} {continue}
  set bank {}
  foreach flop $flops {
    lappend bank [reference $flop [output_pin $flop]]
  }
  lappend probes "  gate_probe #("
  lappend probes "    .GATE(\"$plain\"),"
  lappend probes "    .IN_PARENT(1'b0),"
  lappend probes "    .DOMAIN(\"$root\"),"
  lappend probes "    .WIDTH([llength $flops])"
  lappend probes "  ) u_probe_$index ("
  lappend probes "    .clk([reference $name CLK]),"
  lappend probes "    .enable([reference $name ENA]),"
  lappend probes "    .test_enable([reference $name SE]),"
  lappend probes "    .gated_clk([reference $name GCLK]),"
  lappend probes "    .bank(\{[join $bank {, }]\}),"
  lappend probes "    .reset_term(1'b0),"
  lappend probes "    .reset_match(1'b1)"
  lappend probes "  );"
  lappend probes ""
  incr index
}

proc write_module {path name bench lines} {
  set handle [open $path w]
  puts $handle "// written by tests/gates/netlist_gates.tcl"
  puts $handle "module $name;"
  puts $handle ""
  puts $handle [join $lines "\n"]
  puts $handle "endmodule"
  puts $handle ""
  puts $handle "bind $bench $name u_$name ();"
  close $handle
}

write_module [file join $output gate_probes.sv] gate_netlist_probes gate_traffic_tb $probes

# the TAP sets test mode through its own gated register before the shift, so
# the enables are forced only from the rise of scan_en
set lines [list "  initial begin" "    wait (dut.scan_en === 1'b1);" {*}$low]
lappend lines "    \$display(\"gates: ENA forced low on [llength $gates] clock gates from %0.3f ns\", \$realtime);" "  end"
write_module [file join $output gate_enable_low.sv] gate_enable_low scan_shift_tb $lines

if {[llength $bist]} {
  set lines [list "  initial begin" {*}$bist]
  lappend lines "    \$display(\"gates: ENA forced high on [llength $bist] clock gates of u_mbist\");" "  end"
} else {
  set lines [list "  initial \$fatal(1, \"gates: no clock gate under u_mbist in the netlist\");"]
}
write_module [file join $output gate_bist_open.sv] gate_bist_open mbist_tb $lines

if {$largest ne ""} {
  set lines [list "  initial begin" "    force [reference $largest GCLK] = [reference $largest CLK];"]
  lappend lines "    \$display(\"gates: [string trimleft $largest \\] passes every edge of clk\");" "  end"
} else {
  set lines [list "  initial \$fatal(1, \"gates: no clock gate on clk in the netlist\");"]
}
write_module [file join $output gate_stuck_open.sv] gate_stuck_open gate_traffic_tb $lines

# idle power: every gate's enable must be known through the idle window, or
# its branch's figure rests on an unknown clock; the count of gates that
# open in the window is printed too
set count [llength $gates]
set lines [list "  bit unknown_seen \[$count\];" "  bit open_seen \[$count\];" \
  "  always @(posedge idle_activity_tb.clk) begin" "    if (idle_activity_tb.recording) begin"]
set index 0
foreach gate $gates {
  set ena [reference [lindex $gate 0] ENA]
  lappend lines "      if (\$isunknown($ena)) unknown_seen\[$index\] = 1'b1; else if ($ena) open_seen\[$index\] = 1'b1;"
  incr index
}
lappend lines "    end" "  end" "" "  final begin" "    int unknown = 0;" "    int opened = 0;"
lappend lines "    foreach (unknown_seen\[i\]) begin" "      unknown += unknown_seen\[i\];" "      opened += open_seen\[i\];" "    end"
set index 0
foreach gate $gates {
  lappend lines "    if (open_seen\[$index\]) \$display(\"gate opened in the idle window: [string trimleft [lindex $gate 0] \\]\");"
  incr index
}
lappend lines "    if (unknown == 0)"
lappend lines "      \$display(\"GATES IDLE PASS: $count clock gates, every enable known in the window, %0d of them opened\", opened);"
lappend lines "    else"
lappend lines "      \$display(\"GATES IDLE FAIL: %0d of $count clock gates with an unknown enable in the window\", unknown);"
lappend lines "  end"
write_module [file join $output gate_idle_known.sv] gate_idle_known idle_activity_tb $lines

# the same with the largest gate's enable made unknown, which must fail
set lines [list "  initial begin" "    wait (idle_activity_tb.recording === 1'b1);" \
  "    force [reference $largest ENA] = 1'bx;" "  end"]
write_module [file join $output gate_idle_unknown.sv] gate_idle_unknown idle_activity_tb $lines

puts "netlist_gates: [llength $gates] gates, $gated_flops gated flops, $problems gates with no flop, an unknown clock or an inverted branch"
puts "netlist_gates: written to $output"
if {$problems} {
  puts stderr "netlist_gates: see $output/gates.txt"
  exit 1
}

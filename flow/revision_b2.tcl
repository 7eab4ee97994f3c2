source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl
source $flow_dir/eco_common.tcl

# Revision B2: a metal-only change of a revision B1 database. No cell is
# added, removed, moved or resized. B1's own cells are found by the roles
# that its first stage wrote, the start's registers by name, and the
# changed registers' next states are checked against the RTL change on
# random values before routing.

set start_dir [env_or REVISION_START_FLOW $project_dir/build/b1/flow]
set revision_netlist [env_or ECO_NETLIST $project_dir/build/b2/synth/invermere_me.v]

set_thread_count $threads
read_libraries
read_db $start_dir/final.odb
read_modes 1
set_parasitics
set block [ord::get_db_block]

# the start's timing, for the comparison after routing
read_spef $start_dir/final.spef
set channel [open $out_dir/timing_start.txt w]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    puts $channel [format "%-8s %-3s %9.1f %10.1f %9.1f" $mode $corner [worst_slack -max -scene $scene] \
      [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}
close $channel

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_adjustment
global_route -start_incremental

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc fail {message} {
  error "revision_b2: $message"
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    fail "no cell $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst pin} {
  set term [pin_of $inst $pin]
  if {$term eq ""} {
    fail "[plain [$inst getName]] has no pin $pin"
  }
  return [$term getNet]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_terms {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND CLOCK}} {
      lappend terms $iterm
    }
  }
  return $terms
}

# registers by their RTL name, without the cell kind that synthesis appends
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(.*)\$_[A-Z0-9_]+_$} [plain [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    fail "no register $name"
  }
  return [dict get $registers $name]
}

# every net whose pins change is noted, so that its wires are routed again
set changed_nets [dict create]
set rewired {}
proc touch {net} {
  global changed_nets
  if {$net ne "NULL" && $net ne ""} {
    dict set changed_nets [$net getName] $net
  }
}

proc attach {term net} {
  global rewired
  set old [$term getNet]
  touch $old
  if {$old ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  touch $net
  lappend rewired [list "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]" \
    [expr {$old eq "NULL" ? "-" : [plain [$old getName]]}] [plain [$net getName]]]
}

# 1. logic values
# Each net gets a word of random patterns, one bit a pattern. Register
# outputs, ports and macro outputs are free inputs. A net whose value is
# nearly constant is cut and made a free input too, unless it depends on
# the BIST controller, the reset or the status registers, so that wide
# terms such as the core's idle flag do not hide the terms beside them.
# Half of the patterns take ones and zeros alike, a quarter mostly zeros
# and a quarter mostly ones, and the words are long so that rare terms
# such as the start are met often.
set width 65536
set mask [expr {(1 << $width) - 1}]
set quarter [expr {(1 << ($width / 4)) - 1}]
set even_part [expr {(1 << ($width / 2)) - 1}]
set zero_part [expr {$quarter << ($width / 2)}]
set one_part [expr {$quarter << (3 * $width / 4)}]
expr {srand(28)}

# Free inputs draw on a pool of independent words, each taken at a random
# rotation, which is much quicker than drawing every word anew.
set pool {}
for {set index 0} {$index < 32} {incr index} {
  set digits ""
  for {set bit 0} {$bit < $width} {incr bit 16} {
    append digits [format %04x [expr {int(rand() * 65536)}]]
  }
  lappend pool [expr "0x$digits"]
}

proc pool_word {} {
  global pool width mask
  set word [lindex $pool [expr {int(rand() * [llength $pool])}]]
  set shift [expr {int(rand() * $width)}]
  return [expr {(($word << $shift) | ($word >> ($width - $shift))) & $mask}]
}

proc random_word {} {
  global even_part zero_part one_part
  set first [pool_word]
  set second [pool_word]
  return [expr {($first & $even_part) | ($first & $second & $zero_part) | (($first | $second) & $one_part)}]
}

proc ones {word} {
  return [string length [string map {0 {}} [format %llb $word]]]
}

# Liberty functions as Tcl expressions over the array of input words
set functions [dict create]
proc output_function {master pin} {
  global functions
  set key $master/$pin
  if {[dict exists $functions $key]} {
    return [dict get $functions $key]
  }
  set text ""
  foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
    if {[get_full_name $lib_pin] eq $pin} {
      set text [get_property $lib_pin function]
    }
  }
  set compiled ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]|\S} $text] {
    switch -regexp -- $token {
      {^[A-Za-z_]} {append compiled "\$word($token)"}
      {^1$} {append compiled "\$::mask"}
      {^0$} {append compiled 0}
      {^!$} {append compiled "~"}
      {^\*$} {append compiled "&"}
      {^\+$} {append compiled "|"}
      {^[\^()]$} {append compiled $token}
      default {fail "cannot read the function $text of $master/$pin"}
    }
  }
  dict set functions $key $compiled
  return $compiled
}

proc protected_name {name} {
  return [regexp {^(u_mbist\.|u_sync_bist_|u_rst_sync_core\.|u_sync_test_clk\.|u_tap\.state|bist_fail_any|spare_)} $name]
}

# values(scenario,net) holds words, with scenario base for the layout as it
# stands; other scenarios hold some nets at fixed words
array set values {}
array set free_words {}
array set cut_nets {}
array set guarded {}
array set constant {}
set scenarios [dict create base {}]

proc free_word {name} {
  global free_words
  if {![info exists free_words($name)]} {
    set free_words($name) [random_word]
  }
  return $free_words($name)
}

proc net_value {net {scenario base}} {
  global values scenarios cut_nets guarded constant mask width
  set name [$net getName]
  if {[info exists values($scenario,$name)]} {
    return $values($scenario,$name)
  }
  set held [dict get $scenarios $scenario]
  if {[dict exists $held $name]} {
    return [set values($scenario,$name) [dict get $held $name]]
  }
  if {$scenario ne "base"} {
    net_value $net base
    if {[info exists cut_nets($name)]} {
      return [set values($scenario,$name) $cut_nets($name)]
    }
  }
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    set guarded($name) [expr {[plain $driver] eq "rst_n"}]
    set constant($name) 0
    return [set values($scenario,$name) [free_word $name]]
  }
  if {$kind ne "pin"} {
    fail "net [plain $name] has no driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set pin [[$driver getMTerm] getName]
  set function [expr {[$master isBlock] || [$master isSequential] ? "" : [output_function [$master getName] $pin]}]
  if {$function eq ""} {
    set guarded($name) [protected_name [plain [$inst getName]]]
    set constant($name) 0
    return [set values($scenario,$name) [free_word $name]]
  }
  set is_guarded 0
  set is_constant 1
  foreach iterm [input_terms $inst] {
    set input [$iterm getNet]
    if {$input eq "NULL"} {
      fail "[plain [$inst getName]]/[[$iterm getMTerm] getName] is not connected"
    }
    set word([[$iterm getMTerm] getName]) [net_value $input $scenario]
    set input_name [$input getName]
    set is_guarded [expr {$is_guarded || $guarded($input_name)}]
    set is_constant [expr {$is_constant && $constant($input_name)}]
  }
  set result [expr "($function) & \$mask"]
  if {$scenario eq "base"} {
    set guarded($name) $is_guarded
    set constant($name) $is_constant
    set count [ones $result]
    if {!$is_guarded && !$is_constant && ($count < $width / 16 || $count > $width - $width / 16)} {
      set result [free_word $name]
      set cut_nets($name) $result
    }
  }
  return [set values($scenario,$name) $result]
}

# 2. spare cells
# A gate of the change takes the nearest spare cell that can compute it.
# Two-input NAND may also take an OAI22 or AOI22 whose other pair stays on
# the tie-low net, and an inverter a NOR2 whose other input stays there or
# a NAND2 with both inputs joined. The penalties in dbu keep the AOI22
# cells for the two multiplexers.
set spare_pool {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![regexp {^(spare_g[0-9]+)\.u_(inv|nand2|nor2|aoi22|oai22|buf)_[0-9]+$} $name -> group kind]} {
    continue
  }
  lappend spare_pool [list $inst $group $kind]
}
set gate_forms {
  INV   {{inv {A} 0} {nor2 {A} 8000} {nand2 {A B} 8000}}
  NAND2 {{nand2 {A B} 0} {oai22 {A1 B1} 5000} {aoi22 {A1 A2} 9000}}
  NOR2  {{nor2 {A B} 0}}
  AOI22 {{aoi22 {A1 A2 B1 B2} 0}}
  OAI22 {{oai22 {A1 A2 B1 B2} 0}}
  BUF   {{buf {A} 0}}
}

set used_spares [dict create]
set start_roles [dict create]
set start_use {}
set channel [open $start_dir/spare_use.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line]} {
    lappend start_use $line
    dict set used_spares [lindex $line 0] [lindex $line 2]
    dict set start_roles [lindex $line 2] [lindex $line 0]
  }
}
close $channel
set spare_roles {}
set built_nets {}
set by_value [dict create]

# A new gate is wired at once to the nearest free spare cell of its kind,
# measured from the middle of the cells that it will join.
proc new_gate {kind role inputs {near {}}} {
  global spare_pool gate_forms used_spares spare_roles block built_nets by_value
  set points $near
  foreach net $inputs {
    lassign [net_driver $net] type driver
    if {$type eq "pin"} {
      lappend points [centre [$driver getInst]]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set anchor [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set best {}
  foreach entry $spare_pool {
    lassign $entry inst group spare_kind
    if {[dict exists $used_spares [$inst getName]]} {
      continue
    }
    foreach form [dict get $gate_forms $kind] {
      lassign $form form_kind pins penalty
      if {$form_kind ne $spare_kind} {
        continue
      }
      set cost [expr {[distance [centre $inst] $anchor] + $penalty}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $inst $pins]
      }
    }
  }
  if {$best eq ""} {
    fail "no spare cell left for $kind ($role)"
  }
  lassign $best cost inst pins
  dict set used_spares [$inst getName] $role
  foreach pin $pins net $inputs {
    if {$net eq ""} {
      set net [lindex $inputs 0]
    }
    attach [pin_of $inst $pin] $net
  }
  set output [output_net $inst Y]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_Y"]
    attach [pin_of $inst Y] $output
  }
  lappend spare_roles [list [plain [$inst getName]] [[$inst getMaster] getName] $role \
    [format %.1f [expr {[distance [centre $inst] $anchor] / 1000.0}]]]
  lappend built_nets $output
  dict lappend by_value [net_value $output] $output
  return $output
}


proc d_net {inst} {
  set net [[pin_of $inst D] getNet]
  if {$net eq "NULL"} {
    fail "[plain [$inst getName]]/D is not connected"
  }
  return $net
}

proc start_cell {role} {
  global start_roles
  if {![dict exists $start_roles $role]} {
    fail "the start lists no spare cell in the role $role"
  }
  return [find_cell [dict get $start_roles $role]]
}

proc new_output {inst pin} {
  global block
  set net [output_net $inst $pin]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain [$inst getName]]_$pin"]
    attach [pin_of $inst $pin] $net
  }
  return $net
}

# 3. the start's nets
# B1's request block is NAND2(request seen, done seen), and its done keep
# NOR2(reset, request seen).
set blocked_cell [start_cell request_blocked_n]
set keep_cell [start_cell done_keep]
set request_net [[pin_of $blocked_cell A] getNet]
set seen_net [[pin_of $blocked_cell B] getNet]
set reset_net [[pin_of $keep_cell A] getNet]
if {[[pin_of $keep_cell B] getNet] ne $request_net} {
  fail "the done keep and the request block of the start read different request nets"
}
set sync_second [start_cell synchronizer_second]
set sync_first [start_cell synchronizer_first]
if {[output_net $sync_second QN] ne $seen_net} {
  fail "the request block of the start does not read the done synchronizer"
}

set done_register [register u_mbist.bist_done]
set active_register [register u_mbist.bist_active]
set quiesce_register [register u_mbist.quiesce]
set control_names {u_mbist.state[0] u_mbist.state[1] u_mbist.quiesce u_mbist.arm_wait}
set controls [lmap name $control_names {register $name}]
set tap_first [register u_sync_bist_done.stage1_q]
set tap_second [register u_sync_bist_done.stage2_q]
set state_qn {}
foreach bit {0 1 2 3} {
  lappend state_qn [output_net [register "u_tap.state\[$bit\]"] QN]
}
set done_qn [output_net $done_register QN]
set quiesce_qn [output_net $quiesce_register QN]
set tap_second_qn [output_net $tap_second QN]
set tap_second_true [d_net $sync_first]
set tck_net [output_net $tap_second CLK]
set active_d [d_net $active_register]

# done_shown and the returned copy are the two flops of the spare group
# whose second flop the revision's netlist clocks with tck
set shown_group {}
set channel [open $revision_netlist]
set netlist_text [read $channel]
close $channel
foreach {match group pins} [regexp -all -inline {\\(spare_g[0-9]+)\.u_flop_1\s+\(([^;]*)\);} $netlist_text] {
  if {[regexp {\.CLK\(tck\)} $pins]} {
    lappend shown_group $group
  }
}
unset netlist_text
if {[llength $shown_group] != 1} {
  fail "the revision's netlist clocks the second flop of [llength $shown_group] spare groups with tck, not one"
}
set shown_flop [find_cell $shown_group.u_flop_0]
set returned_flop [find_cell $shown_group.u_flop_1]
foreach inst [list $shown_flop $returned_flop] {
  if {[dict exists $used_spares [$inst getName]]} {
    fail "[plain [$inst getName]] is in use in the start"
  }
}
dict set used_spares [$shown_flop getName] done_shown
dict set used_spares [$returned_flop getName] done_returned
set shown_n [new_output $shown_flop QN]
set returned [new_output $returned_flop QN]
puts "revision_b2: [plain [$shown_flop getName]] holds done_shown, [plain [$returned_flop getName]] the returned copy"

# 4. the expected values
# Each word is what the revision's RTL gives the register's D pin, in terms
# of the start's own nets.
set reset_word [net_value $reset_net]
set request_word [net_value $request_net]
set seen_word [net_value $seen_net]
set shown_word [expr {~[net_value $shown_n] & $mask}]
set done_word [expr {~[net_value $done_qn] & $mask}]
set quiesce_word [expr {~[net_value $quiesce_qn] & $mask}]
set active_d_word [net_value $active_d]
set tap_second_word [expr {~[net_value $tap_second_qn] & $mask}]
if {[net_value $tap_second_true] != $tap_second_word} {
  fail "the start's synchronizer does not take the TAP's copy"
}
set returned_word [net_value $returned]
set reset_state_word $mask
foreach net $state_qn {
  set reset_state_word [expr {$reset_state_word & [net_value $net]}]
}

set expected [dict create]

# done clears on the reset or as the controller enters RUN; the start's
# set term is its D with done low
dict set scenarios done_low [dict create [$done_qn getName] $mask]
set done_set_word [net_value [d_net $done_register] done_low]
if {$done_set_word & $active_d_word} {
  fail "done's set term meets the controller entering RUN"
}
dict set expected [$done_register getName] \
  [expr {($done_set_word & ~$done_word | $done_word & ~$reset_word & ~$active_d_word) & $mask}]

# done_shown follows show only once done_seen equals it
set show_word [expr {$done_word & ~$request_word & ~$quiesce_word & $mask}]
dict set expected [$shown_flop getName] [expr {($seen_word & $shown_word & $show_word \
  | ~$seen_word & ($shown_word | $show_word)) & $mask}]

# the controller's request is blocked while done_seen or done_shown is high
dict set scenarios seen_or_shown [dict create [$seen_net getName] [expr {$seen_word | $shown_word}]]
foreach inst $controls {
  dict set expected [$inst getName] [net_value [d_net $inst] seen_or_shown]
}

# the TAP takes done_shown, and its copy returns through a flop of tck that
# holds it high in Test-Logic-Reset
dict set expected [$tap_first getName] $shown_word
dict set expected [$returned_flop getName] [expr {~($tap_second_word | $reset_state_word) & $mask}]
dict set expected [$sync_first getName] $returned_word
set targets [concat [list $done_register $shown_flop $tap_first $returned_flop $sync_first] $controls]

# 5. done_shown
# The flop takes MAJ(done_shown, show, !done_seen), built as the OAI22 of
# the complements.
set shown_middle [centre $shown_flop]
set show_request [new_gate NOR2 show_request [list $request_net $done_qn] [list $shown_middle]]
set show_n [new_gate NAND2 show_n [list $show_request $quiesce_qn] [list $shown_middle]]
set show [new_gate INV show [list $show_n] [list $shown_middle]]
set shown [new_gate INV shown [list $shown_n] [list $shown_middle]]
set neither [new_gate NOR2 shown_show_low [list $shown $show] [list $shown_middle]]
set shown_next [new_gate OAI22 shown_next [list $shown_n $show_n $seen_net $neither] [list $shown_middle]]

# clocked from the nearest flop of the clk tree
set neighbour {}
foreach inst [scan_flops] {
  if {[string match spare_* [plain [$inst getName]]] || [lindex [flop_branch $inst] 0] ne "clk"} {
    continue
  }
  set gap [distance [centre $inst] $shown_middle]
  if {$neighbour eq "" || $gap < [lindex $neighbour 0]} {
    set neighbour [list $gap $inst]
  }
}
set neighbour [lindex $neighbour 1]
set clock_net [output_net $neighbour CLK]
attach [pin_of $shown_flop D] $shown_next
attach [pin_of $shown_flop CLK] $clock_net
puts "revision_b2: [plain [$shown_flop getName]] clocked from [plain [$clock_net getName]] beside [plain [$neighbour getName]]"

# 6. the controller, done and the TAP
set seen_n [new_gate INV seen_n [list $seen_net] [list [centre $blocked_cell]]]
set seen_or_shown [new_gate NAND2 seen_or_shown [list $seen_n $shown_n] [list [centre $blocked_cell]]]
attach [pin_of $blocked_cell B] $seen_or_shown
attach [pin_of $keep_cell B] $active_d
attach [pin_of $tap_first D] $shown

set tap_middle [centre $returned_flop]
set state_low_01 [new_gate NAND2 tap_state_low_01 [lrange $state_qn 0 1] [list $tap_middle]]
set state_low_23 [new_gate NAND2 tap_state_low_23 [lrange $state_qn 2 3] [list $tap_middle]]
set test_logic_reset [new_gate NOR2 test_logic_reset [list $state_low_01 $state_low_23] [list $tap_middle]]
set returned_d [new_gate NOR2 returned_d [list $tap_second_true $test_logic_reset] [list $tap_middle]]
attach [pin_of $returned_flop D] $returned_d
attach [pin_of $returned_flop CLK] $tck_net
attach [pin_of $sync_first D] $returned

# 7. check of the changed logic
dict set scenarios changed {}
set mismatches {}
foreach inst $targets {
  if {[net_value [d_net $inst] changed] != [dict get $expected [$inst getName]]} {
    lappend mismatches [plain [$inst getName]]
  }
}
if {[llength $mismatches]} {
  fail "changed logic differs from the RTL change at [join $mismatches {, }]"
}
puts "revision_b2: the changed logic gives the expected value at [llength $targets] registers"

# 8. version field 4
# Each bit's net moves to the tie cell of its new value, and the other
# cell keeps a net of its own, as every unused tie output has.
foreach bit {28 29 30 31} value {0 0 1 0} {
  set cells [dict create 0 [list [find_cell u_tap.u_version_$bit.u_low] L] 1 [list [find_cell u_tap.u_version_$bit.u_high] H]]
  lassign [dict get $cells $value] to to_pin
  lassign [dict get $cells [expr {1 - $value}]] from from_pin
  set from_net [output_net $from $from_pin]
  set to_net [output_net $to $to_pin]
  set loaded [expr {$from_net ne "NULL" && [llength [$from_net getITerms]] > 1}]
  if {!$loaded} {
    if {$to_net eq "NULL" || [llength [$to_net getITerms]] < 2} {
      fail "version bit $bit is on neither tie cell"
    }
    continue
  }
  if {$to_net eq "NULL"} {
    set to_net [odb::dbNet_create $block "[plain [$to getName]]_$to_pin"]
  }
  attach [pin_of $to $to_pin] $from_net
  attach [pin_of $from $from_pin] $to_net
  puts "revision_b2: version bit $bit moved from [plain [$from getName]] to [plain [$to getName]]"
}

# 9. routing of the changed nets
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
set report $out_dir/congestion_functional_eco.rpt
file delete $report
clear_route_markers
global_route -end_incremental -congestion_report_file $report
set overflowed [overflowed_edges $report]

# records for the later stages and the spare check
set channel [open $out_dir/rerouted_functional_eco.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
set channel [open $out_dir/rewired.txt w]
foreach entry $rewired {
  puts $channel [format "%-44s %-36s %s" {*}$entry]
}
close $channel
set channel [open $out_dir/spare_use.txt w]
foreach line $start_use {
  puts $channel $line
}
puts $channel [format "%-26s %-22s %-28s %s" $shown_group.u_flop_0 SDFHx1_ASAP7_75t_L done_shown 0.0]
puts $channel [format "%-26s %-22s %-28s %s" $shown_group.u_flop_1 SDFHx1_ASAP7_75t_L done_returned 0.0]
foreach entry $spare_roles {
  puts $channel [format "%-26s %-22s %-28s %s" {*}$entry]
}
close $channel

puts "revision_b2: [expr {[llength $spare_roles] + 2}] spare cells taken, [llength $start_use] kept from the start"
foreach entry $spare_roles {
  puts [format "revision_b2:   %-26s %-22s %-28s %5s um" {*}$entry]
}
puts "revision_b2: [llength $rewired] pins rewired"
puts "revision_b2: [llength $rerouted] nets routed again"
puts "revision_b2: global route overflow $overflowed gcell edges"
if {$overflowed} {
  fail "the incremental global route ends with $overflowed overflowed gcell edges"
}
save_stage functional_eco

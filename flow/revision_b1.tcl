source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl
source $flow_dir/eco_common.tcl

# Revision B1: a metal-only change of a revision B0 database. No cell is
# added, removed, moved or resized. Pins of existing cells and of B0's
# spare cells change nets, and the changed nets are routed again. The two
# grades were synthesized apart, so every net is found by the function that
# it computes, and the stage stops where the logic is not what the RTL
# change expects.

set start_dir [env_or REVISION_START_FLOW $project_dir/build/b0/flow]
set revision_netlist [env_or ECO_NETLIST $project_dir/build/b1/synth/invermere_me.v]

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
  error "revision_b1: $message"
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
# and a quarter mostly ones. With 2048 patterns a rare start term was met
# too seldom and a copy read the wrong register, so the words are long.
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
  return [regexp {^(u_mbist\.|u_sync_bist_|u_rst_sync_core\.|u_sync_test_clk\.|bist_fail_any|spare_)} $name]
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

proc is_leaf {net} {
  global cut_nets
  if {[info exists cut_nets([$net getName])]} {
    return 1
  }
  lassign [net_driver $net] kind driver
  if {$kind ne "pin"} {
    return 1
  }
  set master [[$driver getInst] getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# nets and gates of the cones behind a set of nets, down to the free inputs
proc cone {nets} {
  set seen [dict create]
  set gates [dict create]
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [$net getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name $net
    net_value $net
    if {[is_leaf $net]} {
      continue
    }
    set inst [[lindex [net_driver $net] 1] getInst]
    dict set gates [$inst getName] $inst
    foreach iterm [input_terms $inst] {
      lappend queue [$iterm getNet]
    }
  }
  return [list $seen $gates]
}

# 2. the registers of the change
set field_names {}
foreach field {fail cycles} {
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend field_names "u_mbist.$field\[$bit\]"
  }
}
lappend field_names u_mbist.bist_pass
set control_names {u_mbist.state[0] u_mbist.state[1] u_mbist.quiesce u_mbist.arm_wait}
set fields [lmap name $field_names {register $name}]
set controls [lmap name $control_names {register $name}]
set done_register [register u_mbist.bist_done]
set active_register [register u_mbist.bist_active]
set fail_any_register [register bist_fail_any]
set arm_wait_register [register u_mbist.arm_wait]
set done_sync_register [register u_sync_bist_done.stage2_q]

proc d_net {inst} {
  set net [[pin_of $inst D] getNet]
  if {$net eq "NULL"} {
    fail "[plain [$inst getName]]/D is not connected"
  }
  return $net
}

# the synchronizer's group is the one whose flops the revision's netlist clocks
set sync_group {}
set channel [open $revision_netlist]
set netlist_text [read $channel]
close $channel
foreach {match group pins} [regexp -all -inline {\\(spare_g[0-9]+)\.u_flop_0\s+\(([^;]*)\);} $netlist_text] {
  if {[regexp {\.CLK\(clk\)} $pins]} {
    lappend sync_group $group
  }
}
unset netlist_text
if {[llength $sync_group] != 1} {
  fail "the revision's netlist clocks the flops of [llength $sync_group] spare groups, not one"
}
set first_flop [find_cell $sync_group.u_flop_0]
set second_flop [find_cell $sync_group.u_flop_1]
puts "revision_b1: $sync_group holds the BIST done synchronizer"

# the reset of the core domain: the bypass gate of its synchronizer, or the
# synchronizer's last stage outside test mode
set bypass [find_cell u_rst_sync_core.u_bypass]
set reset_stage [register u_rst_sync_core.stage2_q]
set reset_word [expr {([net_value [output_net $bypass Y]] | (~[net_value [[pin_of $bypass A] getNet]] \
  & [net_value [output_net $reset_stage QN]])) & $mask}]

set targets [concat $fields $controls [list $done_register $fail_any_register]]
lassign [cone [lmap inst $targets {d_net $inst}]] cone_nets cone_gates

# The reset's source is the net of that value whose driver reads no copy of
# it; buffers and inverter pairs after it are copies.
set reset_sources {}
set reset_copies {}
dict for {name net} $cone_nets {
  if {[net_value $net] != $reset_word} {
    continue
  }
  lappend reset_copies $net
  if {[is_leaf $net]} {
    continue
  }
  set copy_inside 0
  foreach iterm [input_terms [[lindex [net_driver $net] 1] getInst]] {
    set word [net_value [$iterm getNet]]
    if {$word == $reset_word || $word == (~$reset_word & $mask)} {
      set copy_inside 1
    }
  }
  if {!$copy_inside} {
    lappend reset_sources $net
  }
}
if {[llength $reset_sources] != 1} {
  fail "[llength $reset_sources] nets in the BIST cones compute the core reset alone, not one"
}
set reset_net [lindex $reset_sources 0]
puts "revision_b1: core reset [plain [$reset_net getName]], [llength $reset_copies] copies in the cones"
dict set scenarios reset_low [dict create [$reset_net getName] 0]

# 3. pools of spare cells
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
  BUF   {{buf {A} 0}}
}

set used_spares [dict create]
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

# nets by value: the cones' nets outside the fields' own gates, and the
# output of every new gate
proc index_values {nets} {
  global by_value
  foreach net $nets {
    dict lappend by_value [net_value $net] $net
  }
}

proc existing_net {word {near {}}} {
  global by_value
  if {![dict exists $by_value $word]} {
    return {}
  }
  set candidates [dict get $by_value $word]
  if {$near eq ""} {
    return [lindex $candidates 0]
  }
  set best {}
  foreach net $candidates {
    lassign [net_driver $net] type driver
    set gap [expr {$type eq "pin" ? [distance [centre [$driver getInst]] $near] : 1e12}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  return [lindex $best 1]
}

proc complement {net role {near {}}} {
  global mask
  set found [existing_net [expr {~[net_value $net] & $mask}] $near]
  if {$found ne ""} {
    return $found
  }
  return [new_gate INV $role [list $net] [expr {$near eq "" ? {} : [list $near]}]]
}

# a AND b, as one NOR2 when both complements exist, else NAND2 and inverter
proc and_gate {a b role near} {
  global mask
  set not_a [existing_net [expr {~[net_value $a] & $mask}] $near]
  set not_b [existing_net [expr {~[net_value $b] & $mask}] $near]
  if {$not_a ne "" && $not_b ne ""} {
    return [new_gate NOR2 $role [list $not_a $not_b] [list $near]]
  }
  set nand [new_gate NAND2 ${role}_n [list $a $b] [list $near]]
  return [new_gate INV $role [list $nand] [list $near]]
}

# A word as the AND of at most three existing nets, chosen greedily from
# the nets whose value covers it, or the complement of such an AND.
proc and_cover {word candidates} {
  global mask
  set chosen {}
  set reached $mask
  while {$reached != $word && [llength $chosen] < 3} {
    set best {}
    foreach net $candidates {
      set value [net_value $net]
      if {($word & ~$value & $mask) != 0} {
        continue
      }
      set left [ones [expr {$reached & $value}]]
      if {$best eq "" || $left < [lindex $best 0]} {
        set best [list $left $net]
      }
    }
    if {$best eq "" || [ones $reached] == [lindex $best 0]} {
      return {}
    }
    lappend chosen [lindex $best 1]
    set reached [expr {$reached & [net_value [lindex $best 1]]}]
  }
  return [expr {$reached == $word ? $chosen : {}}]
}

proc build_word {word role candidates near} {
  global mask
  set found [existing_net $word $near]
  if {$found ne ""} {
    return $found
  }
  set inverse [expr {~$word & $mask}]
  set found [existing_net $inverse $near]
  if {$found ne ""} {
    return [new_gate INV $role [list $found] [list $near]]
  }
  set nand_inputs [and_cover $inverse $candidates]
  if {[llength $nand_inputs] == 2} {
    return [new_gate NAND2 $role $nand_inputs [list $near]]
  }
  set and_inputs [and_cover $word $candidates]
  if {[llength $and_inputs] == 2} {
    return [and_gate {*}$and_inputs $role $near]
  }
  if {[llength $and_inputs] == 3} {
    set pair [and_gate {*}[lrange $and_inputs 0 1] ${role}_pair $near]
    return [and_gate $pair [lindex $and_inputs 2] $role $near]
  }
  if {[llength $nand_inputs] == 3} {
    set pair [and_gate {*}[lrange $nand_inputs 0 1] ${role}_pair $near]
    return [new_gate NAND2 $role [list $pair [lindex $nand_inputs 2]] [list $near]]
  }
  fail "no net or simple gate gives $role"
}

# 4. the expected values
# Every word below is what the revision's RTL gives the register's D pin,
# in terms of the start's own nets.
set arm_wait_d [d_net $arm_wait_register]
set arm_word [net_value $arm_wait_d]
set done_qn [output_net $done_register QN]
set active_qn [output_net $active_register QN]
set fail_any_qn [output_net $fail_any_register QN]
set done_word [expr {~[net_value $done_qn] & $mask}]
set active_word [expr {~[net_value $active_qn] & $mask}]
set fail_any_word [expr {~[net_value $fail_any_qn] & $mask}]

# the synchronizer's output is a new free input of the logic
set seen_net [output_net $second_flop QN]
if {$seen_net eq "NULL"} {
  set seen_net [odb::dbNet_create $block "${sync_group}.u_flop_1_QN"]
  attach [pin_of $second_flop QN] $seen_net
}
set seen_word [net_value $seen_net]

# A request seen while done is still seen (arm_wait's old input with the
# synchronizer's output) keeps the controller idle.
set expected [dict create]
foreach inst $controls {
  dict set expected [$inst getName] [expr {[net_value [d_net $inst]] & ~($arm_word & $seen_word) & $mask}]
}

# done sets as before, and clears on the reset or a request seen while idle,
# which is arm_wait's old input outside the reset
dict set scenarios done_low [dict create [$done_qn getName] $mask]
set done_set_word [net_value [d_net $done_register] done_low]
dict set expected [$done_register getName] \
  [expr {($done_set_word | ($done_word & ~$reset_word & ~$arm_word)) & $mask}]

# the fields no longer clear on the reset
foreach inst $fields {
  dict set expected [$inst getName] [net_value [d_net $inst] reset_low]
}

# bist_fail_any loads only while BIST runs or is done
set fail_any_load [net_value [d_net $fail_any_register] reset_low]
set enable_word [expr {$active_word | $done_word}]
dict set expected [$fail_any_register getName] [expr {~$reset_word & (($enable_word & $fail_any_load) \
  | (~$enable_word & $fail_any_word)) & $mask}]

# 5. the synchronizer
# The first flop takes the TAP-side synchronizer's output in its true sense,
# found among the nets after that register.
set done_sync_qn [output_net $done_sync_register QN]
set done_sync_word [expr {~[net_value $done_sync_qn] & $mask}]
set done_sync_net {}
set queue [list [list $done_sync_qn 0]]
while {[llength $queue] && $done_sync_net eq ""} {
  set queue [lassign $queue entry]
  lassign $entry net depth
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![is_buffer [$iterm getInst]]} {
      continue
    }
    set output [output_net [$iterm getInst] Y]
    if {$output eq "NULL"} {
      continue
    }
    if {[net_value $output] == $done_sync_word} {
      set done_sync_net $output
      break
    }
    if {$depth < 3} {
      lappend queue [list $output [expr {$depth + 1}]]
    }
  }
}
if {$done_sync_net eq ""} {
  set done_sync_net [new_gate INV done_sync [list $done_sync_qn] [list [centre $first_flop]]]
}

# The flops are clocked from the nearest flop of the clk tree.
set neighbour {}
foreach inst [scan_flops] {
  if {[string match spare_* [plain [$inst getName]]] || [lindex [flop_branch $inst] 0] ne "clk"} {
    continue
  }
  set gap [distance [centre $inst] [centre $first_flop]]
  if {$neighbour eq "" || $gap < [lindex $neighbour 0]} {
    set neighbour [list $gap $inst]
  }
}
set neighbour [lindex $neighbour 1]
set clock_net [output_net $neighbour CLK]

attach [pin_of $first_flop D] $done_sync_net
attach [pin_of $first_flop CLK] $clock_net
set stage_net [output_net $first_flop QN]
if {$stage_net eq "NULL"} {
  set stage_net [odb::dbNet_create $block "${sync_group}.u_flop_0_QN"]
  attach [pin_of $first_flop QN] $stage_net
}
attach [pin_of $second_flop D] $stage_net
attach [pin_of $second_flop CLK] $clock_net
puts "revision_b1: synchronizer [plain [$first_flop getName]] and [plain [$second_flop getName]] take\
[plain [$done_sync_net getName]], clocked from [plain [$clock_net getName]] beside [plain [$neighbour getName]]"

# 6. the fields' own gates
# Gates whose every load is a field register's D pin, directly or through
# other such gates, are the fields' own. Each net that feeds them from
# outside and depends on the reset is built again with the reset held low,
# and the fields' own gates move to that copy.
set field_d [dict create]
foreach inst $fields {
  dict set field_d [[pin_of $inst D] getId] 1
}
lassign [cone [lmap inst $fields {d_net $inst}]] field_nets field_gates
set own $field_gates
set settled 0
while {!$settled} {
  set settled 1
  dict for {name inst} $own {
    set shared 0
    foreach output [output_nets $inst] {
      if {[llength [$output getBTerms]]} {
        set shared 1
      }
      foreach iterm [$output getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {![dict exists $field_d [$iterm getId]] && ![dict exists $own [[$iterm getInst] getName]]} {
          set shared 1
          break
        }
      }
    }
    if {$shared} {
      dict unset own $name
      set settled 0
    }
  }
}

proc owned {net} {
  global own
  lassign [net_driver $net] kind driver
  return [expr {$kind eq "pin" && [dict exists $own [[$driver getInst] getName]]}]
}

set boundary {}
dict for {name net} $field_nets {
  if {[is_leaf $net] || [owned $net] || [net_value $net] == [net_value $net reset_low]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ([dict exists $field_d [$iterm getId]] || [dict exists $own [[$iterm getInst] getName]])} {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} {
    lappend boundary [list $net $loads]
  }
}
if {![llength $boundary]} {
  fail "the reset reaches no field register"
}

# Nets of the cones outside the fields' own gates may feed new gates, and
# so may every new gate's output.
set sources {}
dict for {name net} $cone_nets {
  if {![owned $net]} {
    lappend sources $net
  }
}
index_values $sources

# 7. done and bist_fail_any
# The reset reaches the new gates from the copy with the most setup slack,
# the nearest one among those within 20 ps of it: in shift the reset pin
# leads the worst paths, and a load on their copy costs them at once.
proc setup_slack {net} {
  global slack_cache
  set name [$net getName]
  if {![info exists slack_cache($name)]} {
    set pins [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1 -sort_by_slack]
    set slack_cache($name) [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
  }
  return $slack_cache($name)
}

proc quiet_reset {near} {
  global reset_copies
  set best -1e9
  foreach net $reset_copies {
    set best [expr {max($best, [setup_slack $net])}]
  }
  set chosen {}
  foreach net $reset_copies {
    if {[setup_slack $net] < $best - 20} {
      continue
    }
    lassign [net_driver $net] kind driver
    set gap [distance [centre [$driver getInst]] $near]
    if {$chosen eq "" || $gap < [lindex $chosen 0]} {
      set chosen [list $gap $net]
    }
  }
  return [lindex $chosen 1]
}

# done: while set, it keeps its value unless the reset or a request seen
# while idle clears it; while clear, it loads its old input, which is then
# the set term alone
set done_middle [centre $done_register]
set done_true [complement $done_qn done_true $done_middle]
set done_keep [new_gate NOR2 done_keep [list [quiet_reset $done_middle] $arm_wait_d] [list $done_middle]]
set done_mux_n [new_gate AOI22 done_d_n [list $done_true $done_keep $done_qn [d_net $done_register]] [list $done_middle]]
set done_d [new_gate INV done_d [list $done_mux_n] [list $done_middle]]
attach [pin_of $done_register D] $done_d

# bist_fail_any: its old input while BIST runs or is done, else its own
# value, and clear on the reset
set any_middle [centre $fail_any_register]
set any_enable [new_gate NAND2 fail_any_enable [list $active_qn $done_qn] [list $any_middle]]
set active_true [existing_net $active_word $any_middle]
if {$active_true ne ""} {
  set any_enable_n [new_gate NOR2 fail_any_enable_n [list $active_true $done_true] [list $any_middle]]
} else {
  set any_enable_n [new_gate INV fail_any_enable_n [list $any_enable] [list $any_middle]]
}
set any_hold [new_gate NOR2 fail_any_hold [list $fail_any_qn [quiet_reset $any_middle]] [list $any_middle]]
set any_mux_n [new_gate AOI22 fail_any_d_n [list $any_enable [d_net $fail_any_register] $any_enable_n $any_hold] [list $any_middle]]
set any_d [new_gate INV fail_any_d [list $any_mux_n] [list $any_middle]]
attach [pin_of $fail_any_register D] $any_d

# 8. the fields' copies
# A copy with many loads drives them through a spare BUFx4.
set field_moves 0
foreach entry $boundary {
  lassign $entry net loads
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set word [net_value $net reset_low]
  set count [ones $word]
  if {$count < 64 || $count > $width - 64} {
    fail "[plain [$net getName]] with the reset low is 1 in $count of $width patterns, too few to judge its copy"
  }
  # the net's own cone comes first, so that a tie between candidates goes
  # to the logic that the net reads
  set reset_free [dict create]
  foreach source [concat [dict values [lindex [cone [list $net]] 0]] $sources $built_nets] {
    if {![owned $source] && [net_value $source] == [net_value $source reset_low]} {
      dict set reset_free [$source getName] $source
    }
  }
  set copy [build_word $word "fields_[plain [$net getName]]" [dict values $reset_free] $middle]
  if {[llength $loads] > 8} {
    set copy [new_gate BUF "fields_[plain [$net getName]]_buffer" [list $copy] [list $middle]]
  }
  foreach iterm $loads {
    attach $iterm $copy
    incr field_moves
  }
  puts "revision_b1: [llength $loads] loads of [plain [$net getName]] move to [plain [$copy getName]], its value with the reset low"
}

# 9. the controller's request under done
# Each of the four control registers takes its old input AND NOT (arm_wait's
# old input AND the synchronizer's output).
set blocked_n [new_gate NAND2 request_blocked_n [list $arm_wait_d $seen_net] [list [centre $arm_wait_register]]]
foreach inst $controls name $control_names {
  regsub -all {[^A-Za-z0-9]+} [string range $name 8 end] _ label
  attach [pin_of $inst D] [and_gate [d_net $inst] $blocked_n [string trimright $label _]_d [centre $inst]]
}

# 10. check of the changed logic
# The values are computed again on the changed netlist and must equal the
# expected words at every changed register. The gates that moved must reach
# no other register.
set field_endpoints [dict create]
foreach inst $fields {
  dict set field_endpoints [$inst getName] 1
}
dict set scenarios changed {}
set mismatches {}
foreach inst $targets {
  set word [net_value [d_net $inst] changed]
  if {$word != [dict get $expected [$inst getName]]} {
    lappend mismatches [plain [$inst getName]]
  }
}
if {[net_value [d_net $first_flop] changed] != $done_sync_word} {
  lappend mismatches [plain [$first_flop getName]]
}
if {[net_value [d_net $second_flop] changed] != [net_value $stage_net changed]} {
  lappend mismatches [plain [$second_flop getName]]
}

# the fields' own gates that moved reach no other register
set reached {}
foreach entry $boundary {
  foreach iterm [lindex $entry 1] {
    set queue [list [$iterm getInst]]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue inst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isSequential]} {
        if {![dict exists $field_endpoints [$inst getName]]} {
          lappend reached [plain [$inst getName]]
        }
        continue
      }
      foreach output [output_nets $inst] {
        if {[llength [$output getBTerms]]} {
          lappend reached port
        }
        foreach load [$output getITerms] {
          if {[$load getIoType] eq "INPUT"} {
            lappend queue [$load getInst]
          }
        }
      }
    }
  }
}
if {[llength $mismatches]} {
  fail "changed logic differs from the RTL change at [join $mismatches {, }]"
}
if {[llength $reached]} {
  fail "gates moved off the reset reach [join [lsort -unique $reached] {, }]"
}
puts "revision_b1: the changed logic gives the expected value at [expr {[llength $targets] + 2}] registers"

# 11. version field
# The two tie cells swap nets. The tie-low cell keeps a net of its own, as
# every unused tie output has in B0: a cell left with no net reads as
# removed in the comparison with the start.
set low [find_cell u_tap.u_version_28.u_low]
set high [find_cell u_tap.u_version_28.u_high]
set version_net [output_net $low L]
set spare_net [output_net $high H]
if {$version_net eq "NULL" || ($spare_net ne "NULL" && [llength [$spare_net getITerms]] > 1)} {
  fail "version bit 28 is not on its tie-low cell"
}
if {$spare_net eq "NULL"} {
  set spare_net [odb::dbNet_create $block "u_tap.u_version_28.u_high_H"]
}
attach [pin_of $high H] $version_net
attach [pin_of $low L] $spare_net
puts "revision_b1: version bit 28 moved from [plain [$low getName]] to [plain [$high getName]]"

# 12. routing of the changed nets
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
puts $channel [format "%-26s %-22s %-28s %s" $sync_group.u_flop_0 SDFHx1_ASAP7_75t_L synchronizer_first 0.0]
puts $channel [format "%-26s %-22s %-28s %s" $sync_group.u_flop_1 SDFHx1_ASAP7_75t_L synchronizer_second 0.0]
foreach entry $spare_roles {
  puts $channel [format "%-26s %-22s %-28s %s" {*}$entry]
}
close $channel

set groups [lsort -unique [lmap entry $spare_roles {lindex [split [lindex $entry 0] .] 0}]]
puts "revision_b1: [expr {[llength $spare_roles] + 2}] spare cells used, from [join [lsort -unique [concat $groups $sync_group]] {, }]"
foreach entry $spare_roles {
  puts [format "revision_b1:   %-26s %-22s %-28s %5s um" {*}$entry]
}
puts "revision_b1: [llength $rewired] pins rewired, $field_moves of them field gates off the reset"
puts "revision_b1: [llength $rerouted] nets routed again"
puts "revision_b1: global route overflow $overflowed gcell edges"
if {$overflowed} {
  fail "the incremental global route ends with $overflowed overflowed gcell edges"
}
save_stage functional_eco

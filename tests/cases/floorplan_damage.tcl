# damage for check_floorplan.tcl (CHECK_DAMAGE) on a good placed database,
# which must fail the checks macros, pins and scan_chains
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# target macro turned away from the lanes
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_tgt* [$inst getName]]} {
    set before [$inst getBBox]
    set left [$before xMin]
    set bottom [$before yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    set after [$inst getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $left - [$after xMin]}] [expr {$y + $bottom - [$after yMin]}]
  }
}

# one fill pin moved to the east edge
set port [$block findBTerm "win_data\[0\]"]
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $pin [$tech findLayer M4] [expr {[$die xMax] - 100}] $middle [$die xMax] [expr {$middle + 24}]
$pin setPlacementStatus PLACED

# chain 5 cut at its first flop
set net [[$block findBTerm "scan_in\[5\]"] getNet]
lassign [next_scan_pin $net "scan_out\[5\]"] first
$first disconnect

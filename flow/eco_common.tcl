# room for new cells in a filled block
# The routed database has fill in every empty site. A new cell takes the
# nearest run of fill wide enough for it and its padding, and only the fill
# cells it overlaps are removed. The gaps left are filled again after
# legalization.

proc is_fill {inst} {
  global fill_cells
  return [expr {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0}]
}

# fill cells and freed spans of each row, in x order
proc index_fill {} {
  global fill_spans row_of removed_fill
  array unset fill_spans
  array unset row_of
  set removed_fill {}
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set row_of($y) $row
    set fill_spans($y) {}
  }
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      set box [$inst getBBox]
      lappend fill_spans([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  foreach y [array names fill_spans] {
    set fill_spans($y) [lsort -integer -index 0 $fill_spans($y)]
  }
}

# runs of abutting fill or freed spans in a row, as {start end first last}
proc fill_runs {y} {
  global fill_spans
  set runs {}
  set start -1
  set index 0
  foreach span $fill_spans($y) {
    lassign $span low high
    if {$start >= 0 && $low == $end} {
      set end $high
    } else {
      if {$start >= 0} {
        lappend runs [list $start $end $first [expr {$index - 1}]]
      }
      set start $low
      set end $high
      set first $index
    }
    incr index
  }
  if {$start >= 0} {
    lappend runs [list $start $end $first [expr {$index - 1}]]
  }
  return $runs
}

# Place a new cell on the nearest legal spot, remove the fill under it and
# around it, and return the names of the fill cells removed. Legalization
# pads every cell and leaves no gap of one site, so until the gaps are
# filled again a new cell stands clear of other cells by both cells'
# padding.
proc place_in_fill {inst target_x target_y} {
  global fill_spans row_of removed_fill cell_padding
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set best {}
  set best_cost {}
  set rows [lsort -integer [array names fill_spans]]
  set by_distance {}
  foreach y $rows {
    lappend by_distance [list [expr {abs($y + $height / 2 - $target_y)}] $y]
  }
  foreach entry [lsort -integer -index 0 $by_distance] {
    lassign $entry row_distance y
    if {$best_cost ne "" && $row_distance >= $best_cost} {
      break
    }
    set row $row_of($y)
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set padding [expr {2 * $cell_padding * $site}]
    foreach run [fill_runs $y] {
      lassign $run low high
      set lowest [expr {$low + $padding}]
      set highest [expr {$high - $padding - $width}]
      if {$highest < $lowest} {
        continue
      }
      set x [expr {$target_x - $width / 2}]
      set x [expr {$x < $lowest ? $lowest : ($x > $highest ? $highest : $x)}]
      set x [expr {$origin + (($x - $origin + $site / 2) / $site) * $site}]
      if {$x < $lowest} {
        incr x $site
      } elseif {$x > $highest} {
        incr x -$site
      }
      if {$x < $lowest || $x > $highest} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $target_x) + $row_distance}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y $padding]
      }
    }
  }
  if {$best eq ""} {
    error "no run of fill wide enough for [$inst getName]"
  }

  lassign $best x y padding
  set low [expr {$x - $padding}]
  set high [expr {$x + $width + $padding}]
  set kept {}
  set freed_low $low
  set freed_high $high
  set removed {}
  foreach span $fill_spans($y) {
    lassign $span span_low span_high name
    if {$span_high <= $low || $span_low >= $high} {
      lappend kept $span
      continue
    }
    set freed_low [expr {min($freed_low, $span_low)}]
    set freed_high [expr {max($freed_high, $span_high)}]
    if {$name ne ""} {
      odb::dbInst_destroy [$block findInst $name]
      lappend removed $name
    }
  }
  # the spans beside the new cell stay free for the next one and for refill
  if {$freed_low < $x} {
    lappend kept [list $freed_low $x {}]
  }
  if {$x + $width < $freed_high} {
    lappend kept [list [expr {$x + $width}] $freed_high {}]
  }
  set fill_spans($y) [lsort -integer -index 0 $kept]

  $inst setOrient [$row_of($y) getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend removed_fill {*}$removed
  return $removed
}

# Every cell but the new ones is locked while the new ones are legalized,
# and takes its own status again afterwards.
proc legalize_new_cells {new_cells} {
  global cell_padding
  set new [dict create]
  foreach inst $new_cells {
    dict set new [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set moved {}
  set before [dict create]
  foreach inst $new_cells {
    dict set before [$inst getName] [$inst getLocation]
  }
  set_placement_padding -global -left $cell_padding -right $cell_padding
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new_cells {
    if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
      lappend moved [$inst getName]
    }
  }
  check_placement -verbose
  return $moved
}

# a new cell that repair resized gives its span back before it is placed again
proc release_span {inst} {
  global fill_spans
  set box [$inst getBBox]
  set y [$box yMin]
  lappend fill_spans($y) [list [$box xMin] [$box xMax] {}]
  set fill_spans($y) [lsort -integer -index 0 $fill_spans($y)]
}

# overflowed gcell edges of an incremental global route
# The database keeps the markers of release 1.1's last global route, and a
# route that stores none of its own writes those into its report, so they
# are cleared before the route ends.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc overflowed_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

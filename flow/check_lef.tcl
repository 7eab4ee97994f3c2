source [file join [file dirname [info script]] settings.tcl]

set lef_file [lindex $argv 0]
set supply_layer M9
# edges in the LEF are rounded to the database unit, the derived band edges are not
set tolerance 0.001
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [format %.3f $value]
}

# read the abstract
set input [open $lef_file]
set text [read $input]
close $input
regsub -all -line {#.*$} $text {} text

set macro {}
set size {}
set section {}
set layer {}
set pins {}
set m7_rects {}
set m7_polygons 0
foreach line [split $text \n] {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    MACRO {
      set macro [lindex $words 1]
    }
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set section pin
      set pin [lindex $words 1]
      dict set pins $pin use SIGNAL
      dict set pins $pin layers {}
    }
    USE {
      if {$section eq "pin"} {
        dict set pins $pin use [lindex $words 1]
      }
    }
    OBS {
      set section obstruction
    }
    LAYER {
      set layer [lindex $words 1]
      if {$section eq "pin"} {
        dict set pins $pin layers [concat [dict get $pins $pin layers] $layer]
      }
    }
    RECT {
      if {$section eq "obstruction" && $layer eq "M7"} {
        lappend m7_rects [lrange $words end-3 end]
      }
    }
    POLYGON {
      if {$section eq "obstruction" && $layer eq "M7"} {
        incr m7_polygons
      }
    }
    END {
      if {$section eq "obstruction" && [llength $words] == 1} {
        set section {}
      } elseif {$section eq "pin" && [lindex $words 1] eq $pin} {
        set section {}
      }
    }
  }
}

# outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set outline_ok [expr {$macro eq $top && [llength $size] == 2
  && abs([lindex $size 0] - $die_width) < $tolerance && abs([lindex $size 1] - $die_height) < $tolerance}]
verdict outline $outline_ok "macro '$macro' of size [join $size { x }] um, expected $top of [um $die_width] x [um $die_height] um"

# bands from the floorplan settings
# The rows round the core down to whole sites, and the bands are spread over
# the rows, not over the core as set.
set input [open [lindex $cell_lefs 0]]
set pattern "SITE $site"
append pattern {\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;}
regexp $pattern [read $input] -> site_width site_height
close $input
set row_width [expr {floor($core_width / $site_width + 1e-6) * $site_width}]
set row_height [expr {floor($core_height / $site_height + 1e-6) * $site_height}]
set core_left $core_margin
set core_right [expr {$core_margin + $row_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $row_height}]
set band_period [expr {$row_width / $band_count}]
set band_width [expr {$band_period * $band_share}]
set bands {}
for {set band 0} {$band < $band_count} {incr band} {
  set left [expr {$core_margin + ($band + 0.5) * $band_period - $band_width / 2}]
  lappend bands [list $left [expr {$left + $band_width}]]
}

# bands free of M7
set band_faults {}
set index 0
foreach band $bands {
  lassign $band left right
  foreach rect $m7_rects {
    lassign $rect x1 y1 x2 y2
    if {$x1 < $right - $tolerance && $x2 > $left + $tolerance} {
      lappend band_faults "band $index ([um $left] - [um $right]) is obstructed by M7 [join $rect { }]"
    }
  }
  incr index
}
if {$m7_polygons} {
  lappend band_faults "$m7_polygons M7 polygons, which this check does not read"
}
verdict bands_open [expr {[llength $band_faults] == 0}] \
  [expr {[llength $band_faults] ? [join [lrange $band_faults 0 4] {; }] : "[llength $bands] bands of [um $band_width] um at a period of [um $band_period] um hold no M7 obstruction"}]

# rest of the core closed on M7
# The core outside the bands is cut into vertical slabs at every rectangle
# edge, and each slab must be covered from the bottom of the core to its top.
set spans {}
set left $core_left
foreach band $bands {
  lappend spans [list $left [lindex $band 0]]
  set left [lindex $band 1]
}
lappend spans [list $left $core_right]

set cover_faults {}
foreach span $spans {
  lassign $span span_left span_right
  set edges [list $span_left $span_right]
  foreach rect $m7_rects {
    foreach x [list [lindex $rect 0] [lindex $rect 2]] {
      if {$x > $span_left && $x < $span_right} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -real -unique $edges]
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    if {$x2 - $x1 < $tolerance} {
      continue
    }
    set middle [expr {($x1 + $x2) / 2}]
    set intervals {}
    foreach rect $m7_rects {
      lassign $rect rx1 ry1 rx2 ry2
      if {$rx1 <= $middle && $rx2 >= $middle} {
        lappend intervals [list $ry1 $ry2]
      }
    }
    set reach $core_bottom
    foreach interval [lsort -real -index 0 $intervals] {
      lassign $interval y1 y2
      if {$y1 > $reach + $tolerance} {
        break
      }
      if {$y2 > $reach} {
        set reach $y2
      }
    }
    if {$reach < $core_top - $tolerance} {
      lappend cover_faults "M7 open at x [um $x1] - [um $x2] above y [um $reach]"
    }
  }
}
verdict m7_closed [expr {[llength $cover_faults] == 0}] \
  [expr {[llength $cover_faults] ? [join [lrange $cover_faults 0 4] {; }] : "core M7 obstructed outside the bands by [llength $m7_rects] rectangles"}]

# supply pins
set supply_faults {}
set signal_count 0
foreach use {POWER GROUND} {
  set found 0
  dict for {name pin} $pins {
    if {[dict get $pin use] ne $use} {
      continue
    }
    incr found
    set layers [lsort -unique [dict get $pin layers]]
    if {$layers ne $supply_layer} {
      lappend supply_faults "$name has shapes on {$layers}, not $supply_layer alone"
    }
  }
  if {!$found} {
    lappend supply_faults "no $use pin"
  }
}
dict for {name pin} $pins {
  if {[dict get $pin use] ni {POWER GROUND}} {
    incr signal_count
  }
}
verdict supply_pins [expr {[llength $supply_faults] == 0}] \
  [expr {[llength $supply_faults] ? [join $supply_faults {; }] : "power and ground pins on $supply_layer, $signal_count signal pins"}]

puts "check_lef: $passed passed, $failed failed on [file tail $lef_file]"
exit [expr {$failed > 0}]

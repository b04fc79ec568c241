read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(HANDOFF_DIR)/ucidmx.v

# outline as rectangles
# The die polygon is cut into horizontal slabs at the y of its corners. Each
# slab holds the x spans between pairs of vertical edges that cross it.
set vertices [[$block getDieAreaPolygon] getPoints]
set points {}
for {set i 0} {$i < [$vertices size]} {incr i} {
  set point [$vertices get $i]
  lappend points [list [$point getX] [$point getY]]
}
set vertical {}
set levels {}
foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $start x0 y0
  lassign $end x1 y1
  lappend levels $y0
  if {$x0 == $x1 && $y0 != $y1} {
    lappend vertical [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
  }
}
set levels [lsort -integer -unique $levels]
set outline {}
foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  foreach edge $vertical {
    lassign $edge x low high
    if {$low < $middle && $middle < $high} {
      lappend crossings $x
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend outline [list $left $bottom $right $top]
  }
}

proc microns {value} {
  set text [format %.4f [expr {double($value) / $::dbu}]]
  string trimright [string trimright $text 0] .
}

# abstract
# write_abstract_lef covers the bounding box on every layer, notch included.
# The channel estimator sits in the notch, so each of those rectangles is
# replaced by the rectangles of the L.
set lef $::env(HANDOFF_DIR)/ucidmx.lef
write_abstract_lef -bloat_occupied_layers $lef.full
set die [$block getDieArea]
set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set replacement {}
foreach rectangle $outline {
  lappend replacement "     RECT  [join [lmap value $rectangle {microns $value}]] ;"
}
set input [open $lef.full]
set output [open $lef w]
set obstruction 0
set replaced 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
  }
  if {$obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]
      && [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] eq $box} {
    puts $output [join $replacement \n]
    incr replaced
  } else {
    puts $output $line
  }
}
close $input
close $output
file delete $lef.full
if {!$replaced} {
  error "the abstract holds no obstruction over the whole die, so the notch was not cut out"
}
puts "outline [llength $outline] rectangles, obstructions cut to the outline on $replaced layers"

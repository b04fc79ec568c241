read_db $::env(CHECKED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc to_dbu {values} {
  lmap value $values {expr {round($value * $::dbu)}}
}

# abstract
set channel [open $::env(CHECKED_LEF)]
set text [read $channel]
close $channel
set macro ""
set size {}
set pins {}
set directions {}
set obstructions {}
set section ""
set layer ""
foreach line [split $text \n] {
  if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
    set macro $name
  } elseif {[regexp {^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [to_dbu [list $width $height]]
  } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> name]} {
    set section $name
    dict set pins $name {}
  } elseif {[regexp {^\s+OBS\s*$} $line]} {
    set section OBS
  } elseif {[regexp {^\s+END\s+(\S+)} $line -> name] && $name eq $section} {
    set section ""
  } elseif {$section ne "" && [regexp {^\s+DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    dict set directions $section $direction
  } elseif {$section ne "" && [regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$section ne "" && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    set shape [list $layer {*}[to_dbu [list $x0 $y0 $x1 $y1]]]
    if {$section eq "OBS"} {
      lappend obstructions $shape
    } else {
      dict lappend pins $section $shape
    }
  } elseif {$section ne "" && [regexp {^\s+(RECT|POLYGON|PATH)\M} $line]} {
    fail "unread shape in $section: [string trim $line]"
  }
}
if {$macro ne [$block getName]} {
  fail "the abstract's macro is '$macro', not [$block getName]"
}

# outline
# The die polygon is cut into horizontal slabs at the y of its corners. In
# each slab the x spans between pairs of crossing vertical edges are die, and
# the rest of the bounding box is notch.
set die [$block getDieArea]
if {$size ne [list [$die dx] [$die dy]]} {
  fail "size [join $size { by }] against the die's [$die dx] by [$die dy] (database units)"
}
set vertices [[$block getDieAreaPolygon] getPoints]
set points {}
for {set i 0} {$i < [$vertices size]} {incr i} {
  lappend points [list [[$vertices get $i] getX] [[$vertices get $i] getY]]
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
set outline_area 0
set notches {}
foreach bottom [lrange [lsort -integer -unique $levels] 0 end-1] top [lrange [lsort -integer -unique $levels] 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  foreach edge $vertical {
    lassign $edge x low high
    if {$low < $middle && $middle < $high} {
      lappend crossings $x
    }
  }
  set edges [concat [$die xMin] [lsort -integer $crossings] [$die xMax]]
  foreach {left right} $edges {
    if {$left < $right} {
      lappend notches [list $left $bottom $right $top]
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    set outline_area [expr {$outline_area + wide($right - $left) * ($top - $bottom)}]
  }
}
if {![llength $notches]} {
  fail "the die is a rectangle, so no notch can be checked"
}

# pins against the database
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    fail "pin $name of the database is not in the abstract"
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found [dict get $pins $name]
  if {![llength $expected]} {
    fail "pin $name has no shape in the database"
  } elseif {[lsort $expected] ne [lsort $found]} {
    set missing [lmap shape $expected {expr {$shape in $found ? [continue] : $shape}}]
    set extra [lmap shape $found {expr {$shape in $expected ? [continue] : $shape}}]
    fail "pin $name differs: database only {$missing}, abstract only {$extra}"
  }
  set direction [string map {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
  if {![dict exists $directions $name] || [dict get $directions $name] ne $direction} {
    fail "pin $name has direction [expr {[dict exists $directions $name] ? [dict get $directions $name] : {none}}], the database $direction"
  }
  dict unset pins $name
  incr checked
}
foreach name [dict keys $pins] {
  fail "pin $name of the abstract is not in the database"
}

# obstructions
# Nothing may cover the notch, and every routing layer must be covered over
# the rest of the die.
set covered {}
foreach shape $obstructions {
  lassign $shape layer x0 y0 x1 y1
  foreach notch $notches {
    lassign $notch left bottom right top
    if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
      fail "obstruction on $layer at [lrange $shape 1 end] reaches into the notch at $notch"
    }
  }
  dict incr covered $layer [expr {wide($x1 - $x0) * ($y1 - $y0)}]
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set area [expr {[dict exists $covered $name] ? [dict get $covered $name] : 0}]
  if {$area < $outline_area} {
    fail "$name is covered over [format %.1f [expr {100.0 * $area / $outline_area}]]% of the outline"
  }
}

puts "abstract [file tail $::env(CHECKED_LEF)]: $checked pins compared, [llength $obstructions] obstructions, outline [format %.1f [expr {$outline_area / $dbu / $dbu}]] um2, notch in [llength $notches] rectangles"
if {$failures} {
  puts "hand-off abstract: FAIL, $failures differences"
  exit 1
}
puts "hand-off abstract: pass"

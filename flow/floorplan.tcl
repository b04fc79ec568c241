source $::env(FLOW_DIR)/settings.tcl
read_db $::env(BUILD_DIR)/2_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set revision $::env(REVISION)

proc snap {value grid} {
  expr {round(floor($value / $grid + 1e-6)) * $grid}
}

proc snap_up {value grid} {
  expr {round(ceil($value / $grid - 1e-6)) * $grid}
}

# areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  set names [lsort -dictionary [lmap inst $found {$inst getName}]]
  lmap name $names {[ord::get_db_block] findInst $name}
}
set banks [macros_of fakeram7_256x256]
set maps [macros_of fakeram_256x128]
set channel_memory [macros_of fakeram7_256x32]
set path_memories [macros_of fakeram7_128x64]
if {[llength $banks] != 4 || [llength $maps] != 4 || [llength $channel_memory] != 1 || [llength $path_memories] != 4} {
  error "expected 4 banks, 4 maps, 1 channel memory and 4 path memories"
}

proc place_macro_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc width_of {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height_of {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_count {insts} {
  set count 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        incr count
      }
    }
  }
  return $count
}

proc channel_for {pins} {
  global macro_channel channel_tracks_per_um channel_usage
  snap_up [expr {max($macro_channel, $pins / ($channel_tracks_per_um * $channel_usage))}] 0.432
}

# outline
# Revision B loses a full-height strip at the east edge, which only shortens
# the south arm because the notch already spans the north half. Everything but
# the east pins is placed inside revision B's outline, so both revisions share it.
set width $box_width
set height $box_height
set strip $revision_b_strip
set east_b [expr {$width - $strip}]
set east [expr {$revision eq "b" ? $east_b : $width}]
set m $core_margin
set die [list 0 0 [expr {$east + 2 * $m}] 0 [expr {$east + 2 * $m}] [expr {$notch_y + 2 * $m}] \
  [expr {$notch_x + 2 * $m}] [expr {$notch_y + 2 * $m}] [expr {$notch_x + 2 * $m}] [expr {$height + 2 * $m}] \
  0 [expr {$height + 2 * $m}]]
set core [list $m $m [expr {$east + $m}] $m [expr {$east + $m}] [expr {$notch_y + $m}] \
  [expr {$notch_x + $m}] [expr {$notch_y + $m}] [expr {$notch_x + $m}] [expr {$height + $m}] \
  $m [expr {$height + $m}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# slot-buffer banks
# Two facing pairs under the north edge, MY beside R0 so that each pair's pins
# share one channel. The east pair is flush with the notch, and the west pair
# stands one pin gap west of it, so that both channels open above the
# compactors and the north pins lie between the pairs.
set bank_width [width_of [lindex $banks 0]]
set bank_height [height_of [lindex $banks 0]]
set channel [channel_for [pin_count [lrange $banks 0 1]]]
set bank_y [snap [expr {$m + $height - $bank_height}] 0.048]
set pair_width [expr {2 * $bank_width + $channel}]
set east_pair_x [snap [expr {$m + $notch_x - $pair_width}] 0.432]
set west_pair_x [snap [expr {$east_pair_x - $north_pin_gap - $pair_width}] 0.432]
if {$west_pair_x < $m + $macro_channel} {
  error "the north-west arm is too narrow for the banks: channel $channel um"
}
place_macro_at [lindex $banks 0] $west_pair_x $bank_y MY
place_macro_at [lindex $banks 1] [expr {$west_pair_x + $bank_width + $channel}] $bank_y R0
place_macro_at [lindex $banks 2] $east_pair_x $bank_y MY
place_macro_at [lindex $banks 3] [expr {$east_pair_x + $bank_width + $channel}] $bank_y R0
set north_pin_span [list [expr {$west_pair_x + $pair_width + 1}] [expr {$east_pair_x - 1}]]
puts [format "banks: pair channels %.3f um wide, west pair from x %.3f, east pair from x %.3f" \
  $channel $west_pair_x $east_pair_x]

# channel memory
# West edge, below the banks with a channel, pins facing the logic.
set channel_height [height_of $channel_memory]
set channel_width [width_of $channel_memory]
set channel_y [snap [expr {$bank_y - $macro_channel - $channel_height}] 0.048]
place_macro_at $channel_memory $m $channel_y MY
set west_pin_span [list [expr {$m + 5}] [expr {$channel_y - 5}]]

# candidate maps
# A row on the south edge of the south arm, west of the corner, each in MY with
# its pins in a channel of its own on its east side, toward the selector.
set map_width [width_of [lindex $maps 0]]
set map_channel [channel_for [pin_count [lrange $maps 0 0]]]
set map_x [snap [expr {$m + $channel_width + $macro_channel}] 0.432]
foreach inst $maps {
  place_macro_at $inst $map_x $m MY
  set map_x [snap_up [expr {$map_x + $map_width + $map_channel}] 0.432]
}
set map_east $map_x
set south_pin_span [list [expr {$map_east + 5}] [expr {$m + $notch_x - 5}]]
if {$map_east + $macro_channel > $m + $notch_x} {
  error "the maps reach past the corner"
}
puts [format "maps: channels %.3f um wide, east of the last channel at x %.3f" $map_channel $map_east]

# path memories
# East of the corner and inside revision B's outline, as two facing pairs
# stacked on the south edge, with the decoder around them.
set path_width [width_of [lindex $path_memories 0]]
set path_height [height_of [lindex $path_memories 0]]
set decoder_west [expr {$m + $notch_x}]
set decoder_east [expr {$m + $east_b}]
set path_x [snap [expr {($decoder_west + $decoder_east - 2 * $path_width - $macro_channel) / 2.0}] 0.432]
foreach inst $path_memories column {0 1 0 1} row {0 0 1 1} orient {MY R0 MY R0} {
  place_macro_at $inst [expr {$path_x + $column * ($path_width + $macro_channel)}] \
    [snap [expr {$m + $row * ($path_height + $macro_channel)}] 0.048] $orient
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# bank channels
# Each pair's pin channel holds no rows from the banks' lower edge up to a
# pocket at the top, where the banks' clock pins are. With rows there, the
# placer put the slot buffer's read selection between the east pair, the west
# pair's words crossed the arm over the banks to reach it, and the pins'
# escapes overflowed (grt-p3). A blockage guards the global placer, and the
# rows go too, because taps under a blockage fail the placement check.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set keepout_bottom [snap_up $bank_y $row_height]
set keepout_top [snap [expr {$m + $height - $channel_pocket}] $row_height]
set channel_keepouts {}
foreach pair_x [list $west_pair_x $east_pair_x] {
  set keepout [list [expr {$pair_x + $bank_width}] $keepout_bottom [expr {$pair_x + $bank_width + $channel}] $keepout_top]
  lappend channel_keepouts $keepout
  set box [lmap value $keepout {expr {round($value * $dbu)}}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= [lindex $box 0] && [$row_box xMax] <= [lindex $box 2]
        && [$row_box yMin] >= [lindex $box 1] && [$row_box yMax] <= [lindex $box 3]} {
      odb::dbRow_destroy $row
    }
  }
  odb::dbBlockage_create $block {*}$box
}
puts "bank channels: no rows from y $keepout_bottom to $keepout_top um"
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# utilization
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set area_a [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set area_b [expr {$area_a - $strip * $notch_y}]
set used_area [expr {$cell_area + $macro_area + $tap_area}]
puts [format "taps %.0f um2; used %.0f um2, %.2f%% of revision A's L, %.2f%% of revision B's" $tap_area $used_area \
  [expr {100 * $used_area / $area_a}] [expr {100 * $used_area / $area_b}]]
puts [format "revision %s: box %.3f x %.3f um, notch from x %.3f y %.3f, strip %.3f um, east edge %.3f" \
  $revision $width $height $notch_x $notch_y $strip $east]

# decoder density
# The path-copy selects and the survivor sort are a dense, high-fanout cluster
# east of the corner. A partial blockage caps the density there, so that the
# cluster spreads around the path memories instead of piling up.
create_blockage -region [list $decoder_west $m $decoder_east [expr {$m + $notch_y}]] -max_density 70

# outline record
# The floorplan check reads the box, the notch and revision B's east edge (in
# core coordinates, um) from the database.
odb::dbStringProperty_create $block outline [list width $width height $height notch_x $notch_x \
  notch_y $notch_y east_b $east_b margin $m revision $revision]
odb::dbStringProperty_create $block channel_keepouts $channel_keepouts

# notch
# No cell or wire may enter the notch, so it gets a placement blockage and
# every layer is obstructed there.
odb::dbBlockage_create $block [expr {round(($notch_x + 2 * $m) * $dbu)}] [expr {round(($notch_y + 2 * $m) * $dbu)}] \
  [expr {round(($east + 2 * $m) * $dbu)}] [expr {round(($height + 2 * $m) * $dbu)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round(($notch_x + 2 * $m) * $dbu)}] [expr {round(($notch_y + 2 * $m) * $dbu)}] \
    [expr {round(($east + 2 * $m) * $dbu)}] [expr {round(($height + 2 * $m) * $dbu)}]
}

# pins
# Pins sit on tracks, alternating between the two layers of their edge, and
# spread evenly over the span of their interface.
proc place_edge_pins {patterns edge span layers} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  lassign $span from to
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 0.1} {
    error "the $edge span from $from to $to um is too short for [llength $names] pins"
  }
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [expr {[$tech_layer getPitch] / double($dbu)}]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set offset [expr {$layer in {M4 M5} ? 0.012 : 0.016}]
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size [list 0.3 $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list 0.3 $width] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]]; set size [list $width 0.3] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width 0.3] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# west: demapper
place_edge_pins {in_llr_* in_desc_*} west $west_pin_span $vertical_edge_layers

# south: part-2 and UL-SCH streams
place_edge_pins {p2_* sch_*} south $south_pin_span $horizontal_edge_layers

# east: report, spread over the south arm's east edge
place_edge_pins {rpt_*} east [list [expr {$m + 5}] [expr {$m + $notch_y - 5}]] $vertical_edge_layers

# north: ring, clocks, resets and test
place_edge_pins {ring_in_* ring_out_* clk rst_n cfg_clk cfg_rst_n scan_clk test_mode scan_en scan_in* scan_out*} \
  north $north_pin_span $horizontal_edge_layers

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] pins are not placed, the first [lindex $unplaced 0]"
}

# macro legality
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set macros [concat $banks $maps $channel_memory $path_memories]
set core_box [$block getCoreArea]
set core_box [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
set notch_box [list [expr {round(($notch_x + $m) * $dbu)}] [expr {round(($notch_y + $m) * $dbu)}] \
  [expr {round(($east + 2 * $m) * $dbu)}] [expr {round(($height + 2 * $m) * $dbu)}]]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  lassign [box_of $inst] x1 y1 x2 y2
  lassign $core_box cx1 cy1 cx2 cy2
  if {$x1 < $cx1 || $y1 < $cy1 || $x2 > $cx2 || $y2 > $cy2 || [overlap [box_of $inst] $notch_box]} {
    error "[$inst getName] lies outside the core"
  }
  if {$x1 % $grid || $y1 % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [box_of $inst] [box_of $other]]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

write_db $::env(BUILD_DIR)/2_2_floorplan.odb

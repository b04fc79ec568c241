source $::env(FLOW_DIR)/settings.tcl
read_db $::env(CHECKED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc shape_box {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# outline
set contract [list width $box_width height $box_height notch_x $notch_x notch_y $notch_y \
  east_b [expr {$box_width - $revision_b_strip}]]
set record [odb::dbStringProperty_find $block outline]
if {$record eq "NULL"} {
  error "the database has no outline record from the floorplan"
}
set outline [$record getValue]
dict with outline {}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set east [expr {$revision eq "b" ? $east_b : $width}]
if {abs([um [$core xMax]] - $core_x - $east) > 0.001 || abs([um [$core yMax]] - $core_y - $height) > 0.001} {
  fail "the core is not the recorded box"
}
set drawn [dict create width $width height $height notch_x $notch_x notch_y $notch_y east_b $east_b]
set off {}
dict for {key value} $contract {
  if {abs([dict get $drawn $key] - $value) > 0.001} {
    lappend off [format "%s %.3f against %.3f" $key [dict get $drawn $key] $value]
  }
}
if {[llength $off]} {
  fail "the outline is not the chip's: [join $off {, }]"
} else {
  pass [format "outline as agreed with the chip: box %.3f x %.3f um, notch from x %.3f y %.3f, strip %.3f um" \
    {*}[lmap key {width height notch_x notch_y} {dict get $contract $key}] [expr {$width - $east_b}]]
}
# The record could agree with the contract while the drawing does not, so the
# die box and the reach of the rows in each arm are measured as well.
set margin_um [dict get $outline margin]
set contract_east [expr {$revision eq "b" ? [dict get $contract east_b] : [dict get $contract width]}]
set drawn_off {}
if {abs([um [$die xMax]] - [um [$die xMin]] - $contract_east - 2 * $margin_um) > 0.001 ||
    abs([um [$die yMax]] - [um [$die yMin]] - [dict get $contract height] - 2 * $margin_um) > 0.001} {
  lappend drawn_off [format "die box %.3f x %.3f um" [expr {[um [$die xMax]] - [um [$die xMin]]}] \
    [expr {[um [$die yMax]] - [um [$die yMin]]}]]
}
set north_reach 0.0
set south_reach 0.0
set top_reach 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $core_y + [dict get $contract notch_y]} {
    set north_reach [expr {max($north_reach, [um [$box xMax]] - $core_x)}]
  } else {
    set south_reach [expr {max($south_reach, [um [$box xMax]] - $core_x)}]
  }
  set top_reach [expr {max($top_reach, [um [$box yMax]] - $core_y)}]
}
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
if {$north_reach > [dict get $contract notch_x] + 0.001 || $north_reach < [dict get $contract notch_x] - $site} {
  lappend drawn_off [format "rows of the north arm end at x %.3f um" $north_reach]
}
if {$south_reach > $contract_east + 0.001 || $south_reach < $contract_east - $site} {
  lappend drawn_off [format "rows of the south arm end at x %.3f um" $south_reach]
}
if {abs($top_reach - [dict get $contract height]) > 0.3} {
  lappend drawn_off [format "rows end at y %.3f um" $top_reach]
}
if {[llength $drawn_off]} {
  fail "the drawn outline is not the chip's: [join $drawn_off {, }]"
} else {
  pass [format "drawn outline: die box, and rows ending at x %.3f um in the north arm and %.3f um in the south arm" \
    $north_reach $south_reach]
}
set ratio [expr {$width / $height}]
if {abs($ratio - $aspect_ratio) > 0.01} {
  fail [format "box is %.3f:1, not %.2f:1" $ratio $aspect_ratio]
} else {
  pass [format "box %.3f x %.3f um, %.3f:1" $width $height $ratio]
}
set notch_share_x [expr {($width - $notch_x) / $width}]
set notch_share_y [expr {($height - $notch_y) / $height}]
if {abs($notch_share_x - $notch_width) > 0.005 || abs($notch_share_y - $notch_height) > 0.005} {
  fail [format "notch is %.3f of the width and %.3f of the height" $notch_share_x $notch_share_y]
} else {
  pass [format "notch %.1f%% of the width, %.1f%% of the height" [expr {100 * $notch_share_x}] [expr {100 * $notch_share_y}]]
}

# utilization
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set area_a [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set area_b [expr {$area_a - ($width - $east_b) * $notch_y}]
set area [expr {$revision eq "b" ? $area_b : $area_a}]
set target [expr {$revision eq "b" ? $revision_b_utilization : $utilization}]
set measured [expr {$used / $area}]
if {abs($measured - $target) > $utilization_tolerance} {
  fail [format "utilization %.2f%% against %.0f%%" [expr {100 * $measured}] [expr {100 * $target}]]
} else {
  pass [format "utilization %.2f%% (cells, taps and macros %.0f um2 in %.0f um2)" [expr {100 * $measured}] $used $area]
}
set measured_b [expr {$used / $area_b}]
if {abs($measured_b - $revision_b_utilization) > $utilization_tolerance} {
  fail [format "revision B would be at %.2f%%" [expr {100 * $measured_b}]]
} else {
  pass [format "revision B at %.2f%%, strip %.3f um" [expr {100 * $measured_b}] [expr {$width - $east_b}]]
}

# keep-outs
set notch_box [list [expr {round(($notch_x + 2 * $margin) * $dbu)}] [expr {round(($notch_y + 2 * $margin) * $dbu)}] \
  [expr {round(($east + 2 * $margin) * $dbu)}] [expr {round(($height + 2 * $margin) * $dbu)}]]
set strip_box [list [expr {round(($core_x + $east_b) * $dbu)}] [$die yMin] [$die xMax] [$die yMax]]
set in_notch 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[overlap [box_of $inst] $notch_box]} {
    incr in_notch
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list $inst [box_of $inst]]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlap [shape_box $shape] $notch_box]} {
        incr in_notch
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [overlap [box_of $wire] $notch_box]} {
    incr in_notch
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlap [shape_box $box] $notch_box]} {
        incr in_notch
      }
    }
  }
}
if {$in_notch} {
  fail "$in_notch cells, wires or pins lie in the notch"
} else {
  pass "the notch is empty"
}

set halo [expr {round($macro_halo * $dbu)}]
set in_halo 0
foreach row [$block getRows] {
  foreach entry $macro_boxes {
    lassign [lindex $entry 1] x1 y1 x2 y2
    if {[overlap [box_of $row] [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]]} {
      incr in_halo
    }
  }
}
if {$in_halo} {
  fail "$in_halo rows reach into a macro halo"
} else {
  pass "no row within $macro_halo um of a macro"
}

set record [odb::dbStringProperty_find $block channel_keepouts]
if {$record eq "NULL"} {
  fail "the database has no bank channel record from the floorplan"
} else {
  set keepouts [lmap keepout [$record getValue] {lmap value $keepout {expr {round($value * $dbu)}}}]
  set in_channel 0
  foreach inst [$block getInsts] {
    foreach keepout $keepouts {
      if {[overlap [box_of $inst] $keepout]} {
        incr in_channel
      }
    }
  }
  foreach row [$block getRows] {
    foreach keepout $keepouts {
      if {[overlap [box_of $row] $keepout]} {
        incr in_channel
      }
    }
  }
  if {[llength $keepouts] != 2} {
    fail "[llength $keepouts] bank channels recorded, not 2"
  } elseif {$in_channel} {
    fail "$in_channel cells or rows lie in a bank channel"
  } else {
    pass "the bank channels hold no cell or row below their pockets"
  }
}

# macros
set orientations {fakeram7_256x256 {MY R0} fakeram_256x128 {MY R0} fakeram7_256x32 {MY} fakeram7_128x64 {MY R0}}
set grid [$tech getManufacturingGrid]
set macro_faults 0
set counts {}
foreach entry $macro_boxes {
  lassign $entry inst box
  set name [[$inst getMaster] getName]
  dict incr counts $name
  if {![dict exists $orientations $name] || [$inst getOrient] ni [dict get $orientations $name]} {
    fail "[$inst getName] ($name) is placed [$inst getOrient]"
    incr macro_faults
  }
  if {[lindex $box 0] % $grid || [lindex $box 1] % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
    incr macro_faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "[$inst getName] is not fixed"
    incr macro_faults
  }
  if {[overlap $box $strip_box] || [overlap $box $notch_box]} {
    fail "[$inst getName] lies outside revision B's outline"
    incr macro_faults
  }
}
# Each macro's signal pins lie on one vertical edge, which must face at least
# one macro channel of free core: no other macro, no notch, no die edge.
set channel_dbu [expr {round($macro_channel * $dbu)}]
foreach entry $macro_boxes {
  lassign $entry inst box
  lassign $box x1 y1 x2 y2
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    fail "[$inst getName] has no connected signal pin"
    incr macro_faults
    continue
  }
  set pin_x [expr {$sum / $count}]
  if {$pin_x - $x1 < $x2 - $pin_x} {
    set front [list [expr {$x1 - $channel_dbu}] $y1 $x1 $y2]
  } else {
    set front [list $x2 $y1 [expr {$x2 + $channel_dbu}] $y2]
  }
  set blocked [expr {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax] || [overlap $front $notch_box]}]
  foreach other $macro_boxes {
    if {[lindex $other 0] ne $inst && [overlap $front [lindex $other 1]]} {
      set blocked 1
    }
  }
  if {$blocked} {
    fail "[$inst getName]'s pins do not face $macro_channel um of free core"
    incr macro_faults
  }
}
foreach {name expected} {fakeram7_256x256 4 fakeram_256x128 4 fakeram7_256x32 1 fakeram7_128x64 4} {
  if {![dict exists $counts $name] || [dict get $counts $name] != $expected} {
    fail "expected $expected of $name"
    incr macro_faults
  }
}
if {!$macro_faults} {
  pass "13 macros fixed, on grid, facing the logic and inside revision B's outline"
}

# pins
# edge, layers and the ports that belong there
set sides {
  west {M4 M6} {in_llr_* in_desc_*}
  south {M5 M7} {p2_* sch_*}
  east {M4 M6} {rpt_*}
  north {M5 M7} {ring_in_* ring_out_* clk rst_n cfg_clk cfg_rst_n scan_clk test_mode scan_en scan_in* scan_out*}
}
set pin_faults 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {edge layers patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
        set allowed $layers
      }
    }
  }
  if {$side eq ""} {
    fail "$name belongs to no interface"
    incr pin_faults
    continue
  }
  foreach bpin [$bterm getBPins] {
    incr pins
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [shape_box $box] x1 y1 x2 y2
    switch $side {
      west  { set on_edge [expr {$x1 == [$die xMin]}] }
      east  { set on_edge [expr {$x2 == [$die xMax] && $y2 <= round(($notch_y + 2 * $margin) * $dbu)}] }
      south { set on_edge [expr {$y1 == [$die yMin]}] }
      north { set on_edge [expr {$y2 == [$die yMax]}] }
    }
    if {!$on_edge || $layer ni $allowed} {
      fail "$name is on $layer away from the $side edge"
      incr pin_faults
    }
    if {$side ne "east" && [overlap [shape_box $box] $strip_box]} {
      fail "$name lies in revision B's strip"
      incr pin_faults
    }
  }
}
if {!$pin_faults} {
  pass "$pins pins on their edges and layers, none but the east pins in revision B's strip"
}

# layers
# Signals and pins stay on M1 to M7, and supply wires use only M1, M2, M8 and
# M9. A supply shape on M3 to M7 is allowed only as the pad of a via stack,
# no larger than an M9 strap is wide.
set signal_top [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set pad_limit [expr {round(1.2 * $dbu)}]
set layer_faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
        fail "[$bterm getName] is above [lindex $signal_layers 1]"
        incr layer_faults
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] in {M1 M2 M8 M9}} {
          continue
        }
        if {[$shape getDX] > $pad_limit || [$shape getDY] > $pad_limit} {
          incr layer_faults
        }
      }
    }
  }
}
if {[$block getMaxRoutingLayer] > $signal_top} {
  fail "the block's signal routing reaches above [lindex $signal_layers 1]"
  incr layer_faults
}
foreach variable {signal_layers supply_layers} expected {{M1 M7} {M8 M9}} {
  if {[set $variable] ne $expected} {
    fail "$variable is [set $variable]"
    incr layer_faults
  }
}
if {$layer_faults} {
  fail "$layer_faults pins, wires or straps are on the wrong layers"
} else {
  pass "signals on [join $signal_layers { to }], supply straps on [join $supply_layers { and }]"
}

# scan chains
# Each chain is traced from scan_in through the SI pins to scan_out. Repair
# after stitching buffers QN nets that also feed logic, so every branch through
# buffers, inverters and lockup latches is searched, and exactly one SI pin or the chain's own
# scan_out must be found from each link.
proc next_links {net end_net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {$net eq $end_net} {
      lappend found end
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master] || ([string match DLL* $master] && [[$iterm getMTerm] getName] eq "D")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set chain_faults 0
set lengths {}
set chained_flops {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set end [$block findBTerm "scan_out\[$chain\]"]
  if {$start eq "NULL" || $end eq "NULL" || [$start getNet] eq "NULL" || [$end getNet] eq "NULL"} {
    fail "chain $chain has no ports or no nets"
    incr chain_faults
    continue
  }
  set net [$start getNet]
  set length 0
  set where "scan_in\[$chain\]"
  set fault ""
  while {$fault eq ""} {
    set found [next_links $net [$end getNet]]
    if {[llength $found] != 1} {
      set fault "reaches [llength $found] scan inputs or ports after $where"
      break
    }
    set inst [lindex $found 0]
    if {$inst eq "end"} {
      break
    }
    set where [$inst getName]
    if {[dict exists $chained_flops $where]} {
      set fault "runs through $where a second time"
      break
    }
    dict set chained_flops $where 1
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set fault "ends at $where, whose QN is not connected"
    }
  }
  if {$fault eq "" && $length == 0} {
    set fault "holds no flop"
  }
  if {$fault ne ""} {
    fail "chain $chain does not reach scan_out\[$chain\]: $fault"
    incr chain_faults
    continue
  }
  lappend lengths $length
}

# A synchronizer keeps its plain flops, so one in a chain or at its end shows as
# a flop without a scan input.
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
set chained [expr {[llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0}]
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are in chains"
  incr chain_faults
}
if {!$chain_faults} {
  pass [format "%d chains of %d to %d flops, %d scan flops, %d synchronizer flops outside the chains" \
    [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $scan_flops $plain_flops]
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"

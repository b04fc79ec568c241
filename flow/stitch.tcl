source $::env(FLOW_DIR)/settings.tcl
read_db $::env(BUILD_DIR)/3_1_global_place.odb
set block [ord::get_db_block]

# scan flops by location
# The block is cut into one vertical band a chain, each with the same number
# of flops. A chain runs down the west half of its band and back up the east
# half, so that it starts and ends near the north edge, where its ports are.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops for $scan_chains chains"
}

proc net_of {block bterm_name} {
  set bterm [$block findBTerm $bterm_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $bterm_name]
    $bterm connect $net
  }
  return $net
}

proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {![dict exists $clock_roots $name]} {
    set root $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$driver findITerm CLK] getNet]]
      } elseif {[string match BUF* $master]} {
        set root [clock_root [[$driver findITerm A] getNet]]
      }
    }
    dict set clock_roots $name $root
  }
  dict get $clock_roots $name
}
set clock_roots {}
set core_root [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]

set lengths {}
set scan_enable [[$block findBTerm scan_en] getNet]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set enable_run 24
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $band $half end]]
  set order [concat $down $up]

  # A chain that ended on a ring register would carry a cfg_clk register to a
  # scan_out port that is timed on clk: the crossings check of run signoff-a6
  # found such ends unlisted. The last core register is moved to the end.
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    set flop [lindex $order $last 0]
    if {[clock_root [[$flop findITerm CLK] getNet]] eq $core_root} {
      break
    }
  }
  if {$last < 0} {
    error "chain $chain has no core register"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # scan_in to the first flop, each QN to the next SI
  set previous [net_of $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # last QN to scan_out
  # The RTL ties scan_out low until the chains exist, so the tie is taken off
  # the port and removed once it drives nothing else.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
  lappend lengths [llength $order]

  # scan enable tree of the chain
  # One net from scan_en to 46,000 scan enables makes repair_design rebuild a
  # huge Steiner tree at every buffer it adds (over 40 minutes without an end).
  # Each run of 24 flops along the chain gets a BUFx4 at its middle flop
  # instead, and the chain's BUFx4s hang on one BUFx12 at the middle BUFx4.
  # A centroid could fall into the notch, a flop's place cannot.
  set trunk [odb::dbNet_create $block "scan_en_chain_$chain"]
  set trunk_buffer [odb::dbInst_create $block $trunk_master "scan_en_trunk_$chain"]
  [$trunk_buffer findITerm A] connect $scan_enable
  [$trunk_buffer findITerm Y] connect $trunk
  set leaf_places {}
  for {set start 0} {$start < [llength $order]} {incr start $enable_run} {
    set run [lrange $order $start [expr {$start + $enable_run - 1}]]
    set leaf [odb::dbNet_create $block "scan_en_chain_${chain}_$start"]
    set leaf_buffer [odb::dbInst_create $block $leaf_master "scan_en_leaf_${chain}_$start"]
    [$leaf_buffer findITerm A] connect $trunk
    [$leaf_buffer findITerm Y] connect $leaf
    lassign [lindex $run [expr {[llength $run] / 2}]] middle x y
    $leaf_buffer setLocation $x $y
    $leaf_buffer setPlacementStatus PLACED
    lappend leaf_places [list $x $y]
    foreach entry $run {
      set enable [[lindex $entry 0] findITerm SE]
      $enable disconnect
      $enable connect $leaf
    }
  }
  lassign [lindex $leaf_places [expr {[llength $leaf_places] / 2}]] x y
  $trunk_buffer setLocation $x $y
  $trunk_buffer setPlacementStatus PLACED
}
global_connect
puts "scan chains: $scan_chains, flops [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain"

# unconnected scan inputs
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        error "[$inst getName]/$pin is unconnected"
      }
    }
  }
}

# lockup latches
# In shift mode the ring registers' tree is about 490 ps shorter than the core
# registers' tree (run cts-a1), so a chain hop from one to the other misses
# hold by about that much. Each hop between the two clock roots gets a DLLx1
# clocked like the launching register, which holds the bit until that clock
# falls, half a shift cycle later.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set lockups 0
foreach inst $scan_flops {
  set scan_input [$inst findITerm SI]
  set link [$scan_input getNet]
  set driver ""
  foreach iterm [$link getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
    continue
  }
  set launch_clock [[$driver findITerm CLK] getNet]
  if {[clock_root $launch_clock] eq [clock_root [[$inst findITerm CLK] getNet]]} {
    continue
  }
  set name "[$inst getName]_lockup"
  set latch [odb::dbInst_create $block $lockup_master $name]
  set held [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm D] connect $link
  [$latch findITerm CLK] connect $launch_clock
  [$latch findITerm Q] connect $held
  $scan_input disconnect
  $scan_input connect $held
  lassign [$inst getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  incr lockups
}
global_connect
puts "lockup latches: $lockups"

# legalization
# The scan-enable buffers need legal places, and the floorplan check judges
# legal cells, not the global placer's overlaps at the notch's edges. The
# decoder's density cap has done its work in global placement, and the
# detailed placer stalls on a partial blockage (over ten minutes, against two
# seconds without it, on 65,000 cells), so it is removed first.
foreach blockage [$block getBlockages] {
  if {![$blockage isSystemReserved] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
check_placement

# unconstrained endpoints
source $::env(FLOW_DIR)/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/flow.sdc
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set messages [utl::teeStringEnd]
if {[regexp -line {^Warning: There (is|are) } $messages]} {
  error "the flow SDC leaves paths unconstrained, see the lines above"
}

write_db $::env(BUILD_DIR)/3_2_stitch.odb

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
source $::env(FLOW_DIR)/corners.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design ucidmx

# synchronizer instances
# The front end names every elaborated module after its instance path, so the
# synchronizers are found in the elaborated design rather than by register name.
set synchronizers {}
set rtlil [open $::env(SYNTH_RTLIL)]
while {[gets $rtlil line] >= 0} {
  if {[regexp {^module \\(sync_2ff|reset_sync)\$ucidmx\.(\S+)$} $line -> module path]} {
    lappend synchronizers "$path."
  }
}
close $rtlil
if {![llength $synchronizers]} {
  error "no sync_2ff or reset_sync instance found in $::env(SYNTH_RTLIL)"
}
puts "synchronizers: [llength $synchronizers]"

# scan enable net
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# flip-flops to scan twins
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(L|SL)$} [$master getName] -> vt]} {
    continue
  }
  set name [$inst getName]
  set synchronizer 0
  foreach prefix $synchronizers {
    if {[string first $prefix $name] == 0} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    incr kept
    continue
  }

  set twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan flops: $swapped, synchronizer flops kept: $kept"

# leftover flip-flops
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain != $kept} {
  error "$plain flip-flops or latches are not scan flops, but only $kept lie in synchronizers"
}

write_db $::env(BUILD_DIR)/2_1_scan.odb

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(CHECKED_DB)
if {[info exists ::env(CHECKED_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECKED_SPEF)
  }
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set constraints_file constraints/func.sdc
if {[info exists ::env(CHECKED_SDC)]} {
  set constraints_file $::env(CHECKED_SDC)
}
read_sdc $constraints_file
set failures 0

# A multicycle path anywhere in the functional constraints would need its
# own proof, so none may exist.
set channel [open $constraints_file]
set constraints [read $channel]
close $channel
if {[regexp -line {^\s*set_multicycle_path} $constraints]} {
  puts "FAIL $constraints_file has a multicycle path"
  incr failures
}

proc registers_matching {pattern {exclude ""}} {
  set found {}
  foreach register [all_registers] {
    set name [get_full_name $register]
    if {[string match $pattern $name] && ($exclude eq "" || ![string match $exclude $name])} {
      lappend found $register
    }
  }
  return $found
}

# decided bits and partial sums, g results
# Synthesis names the stage registers after the stage's llr words (before
# the RTL's packed arrays, after their window's value words), so every
# register of a stage but its clock gates counts.
set partial_sums [registers_matching *u_polar_dec.partial_sums*beta*]
set g_results [registers_matching *u_polar_dec.stage_registers* *u_gate*]
set survivors [registers_matching *u_polar_dec.*]
puts "partial-sum registers: [llength $partial_sums], g result registers: [llength $g_results]"
if {![llength $partial_sums] || ![llength $g_results]} {
  puts "FAIL the decoder's partial-sum or stage registers are not found"
  exit 1
}

# Every reported path must be captured at the edge one clk period after its
# launch. A multicycle or false path would move or remove it.
proc single_cycle {label from to} {
  upvar failures failures
  utl::teeStringBegin
  report_checks -path_delay max -from $from -to $to -group_path_count 20 -endpoint_path_count 1 -format full -digits 1
  set text [utl::teeStringEnd]
  set edges [regexp -all -inline -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock clk \(rise edge\)$} $text]
  set paths [regexp -all -line {^Startpoint:} $text]
  if {!$paths || [llength $edges] != 6 * $paths} {
    puts "FAIL $label: $paths paths, [expr {[llength $edges] / 3}] clock edges in the report"
    incr failures
    return
  }
  set period [get_property [get_clocks clk] period]
  for {set index 0} {$index < [llength $edges]} {incr index 6} {
    set launch [lindex $edges [expr {$index + 1}]]
    set capture [lindex $edges [expr {$index + 4}]]
    if {abs($capture - $launch - $period) > 0.05} {
      puts "FAIL $label: a path is captured [expr {$capture - $launch}] after its launch, not $period"
      incr failures
      return
    }
  }
  puts "pass $label: $paths worst paths, each captured one period ($period) after launch"
}

single_cycle "partial sums to g results" $partial_sums $g_results
single_cycle "decoder state to partial sums" $survivors $partial_sums

# The first g window of a pass reads the partial sums before their register
# (beta_next), so the loop's own path runs from decoder state to the stage
# registers without passing a partial-sum register.
single_cycle "decoder state to g results" $survivors $g_results

if {$failures} {
  puts "leaf loop: $failures failures"
  exit 1
}
puts "leaf loop: passed"

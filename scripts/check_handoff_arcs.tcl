set corner $::env(CHECKED_CORNER)
set side $::env(CHECKED_SIDE)
set figures $::env(CHECKED_FIGURES)

# checked ports, one or two an interface, with the clock of their registers
set checked_inputs {
  in_llr_valid clk in_llr_data[0] clk in_desc_valid clk p2_ready clk sch_ready clk rpt_ready clk
  ring_in_valid cfg_clk ring_out_ready cfg_clk rst_n clk
}
set checked_outputs {
  in_llr_ready clk in_desc_ready clk p2_valid clk p2_data[0] clk sch_last clk rpt_valid clk rpt_payload[0] clk
  ring_in_ready cfg_clk ring_out_valid cfg_clk
}

set channel [open $::env(CHECKED_SDC)]
set model_sdc [read $channel]
close $channel

if {$side eq "block"} {
  # the final database with its SPEF and the model's own constraints
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      read_liberty [lindex $files 0]
    }
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
  read_db $::env(CHECKED_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  read_spef $::env(CHECKED_SPEF)
  # as in the model's session (scripts/handoff_model.tcl)
  sta::set_crpr_enabled 0
  # The constraints are read while the clocks are still ideal, so that
  # at_mean_arrival gives port delays without a reference pin. The figures
  # below do not depend on the port delays.
  read_sdc $::env(CHECKED_SDC)
  set_propagated_clock [all_clocks]
} else {
  # the model in a wrapper that only passes the ports through, with every
  # checked port at time 0
  read_liberty $::env(CHECKED_LIB)
  read_verilog $::env(CHECKED_WRAPPER)
  link_design handoff_top
  foreach {clock period} {clk 1000 cfg_clk 4000} {
    if {![regexp -line "^create_clock -name $clock -period (\\S+) " $model_sdc -> period]} {
      error "no create_clock for $clock in $::env(CHECKED_SDC)"
    }
    create_clock -name $clock -period $period [get_ports $clock]
  }
  if {![regexp -line {^set_load (\S+) \[all_outputs\]} $model_sdc -> load]} {
    error "no set_load on all outputs in $::env(CHECKED_SDC)"
  }
  set_load $load [all_outputs]
  # The model holds neither clock uncertainty nor on-chip variation, so the
  # top applies the functional SDC's own, and propagates its clocks to bring
  # in the model's clock-tree delays.
  set_propagated_clock [all_clocks]
  foreach {pattern command} {
    {^set_clock_uncertainty -setup (\S+) \[all_clocks\]} {set_clock_uncertainty -setup $value [all_clocks]}
    {^set_clock_uncertainty -hold (\S+) \[all_clocks\]} {set_clock_uncertainty -hold $value [all_clocks]}
    {^set_timing_derate -early (\S+)$} {set_timing_derate -early $value}
    {^set_timing_derate -late (\S+)$} {set_timing_derate -late $value}
  } {
    if {![regexp -line $pattern $model_sdc -> value]} {
      error "no match for '$pattern' in $::env(CHECKED_SDC)"
    }
    eval $command
  }
  foreach {port clock} $checked_inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  foreach {port clock} $checked_outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# figures
# An input gives the latest (max) and earliest (min) time at which it may
# reach its port, which is its time on the worst path plus or minus that
# path's slack. An output gives its arrival at the port. Every time counts
# from the clock edge at the clock port.
proc report_text {args} {
  sta::redirect_string_begin
  report_checks {*}$args -digits 3 -format full
  sta::redirect_string_end
}

proc input_figure {port delay} {
  set text [report_text -from [get_ports $port] -path_delay $delay]
  set time_pattern "^\\s*\\S+\\s+(\\S+)\\s+\[v^\]\\s+[string map {[ \\[ ] \\]} $port] \\(in\\)"
  if {![regexp -line $time_pattern $text -> time] || ![regexp -line {^\s*(\S+)\s+slack} $text -> slack]} {
    return ""
  }
  expr {$delay eq "max" ? $time + $slack : $time - $slack}
}

proc output_figure {port delay} {
  set text [report_text -to [get_ports $port] -path_delay $delay]
  if {![regexp -line {^\s*(\S+)\s+data arrival time} $text -> time]} {
    return ""
  }
  return $time
}

set measured {}
foreach {port clock} $checked_inputs {
  foreach delay {max min} {
    dict set measured "$port $delay" [input_figure $port $delay]
  }
}
foreach {port clock} $checked_outputs {
  foreach delay {max min} {
    dict set measured "$port $delay" [output_figure $port $delay]
  }
}

if {$side eq "block"} {
  set channel [open $figures w]
  dict for {key value} $measured {
    puts $channel "$key\t$value"
  }
  close $channel
  puts "block figures of $corner written to $figures"
  exit 0
}

# comparison
# A correct model differs from these paths only by interpolation in its
# tables and by the digits that Liberty keeps.
set tolerance $::env(CHECKED_TOLERANCE)
set channel [open $figures]
set block [dict create]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] key value
  dict set block $key $value
}
close $channel
set failures 0
set optimistic 0
puts [format "%-18s %-4s %10s %10s %8s" port side block model diff]
dict for {key model} $measured {
  lassign $key port delay
  set reference [expr {[dict exists $block $key] ? [dict get $block $key] : ""}]
  if {$reference eq "" && $model eq ""} {
    puts [format "%-18s %-4s %10s %10s" $port $delay none none]
    continue
  }
  if {$reference eq ""} {
    puts "FAIL $port $delay: no path in the block, the model gives $model ps"
    incr failures
    continue
  }
  if {$model eq ""} {
    puts "FAIL $port $delay: no arc in the model, the block gives $reference ps"
    incr failures
    incr optimistic
    continue
  }
  set difference [expr {$model - $reference}]
  set verdict ""
  if {abs($difference) > $tolerance} {
    # A later latest time at an input, an earlier earliest time at an input,
    # an earlier latest output or a later earliest output hides a miss at the top.
    set input [dict exists $checked_inputs $port]
    if {($difference > 0) == ($input == ($delay eq "max"))} {
      set verdict "FAIL optimistic"
      incr optimistic
    } else {
      set verdict "FAIL pessimistic"
    }
    incr failures
  }
  puts [format "%-18s %-4s %10.3f %10.3f %8.3f %s" $port $delay $reference $model $difference $verdict]
}
if {$failures} {
  puts "hand-off timing model $corner: FAIL, $failures of [dict size $measured] figures differ by more than $tolerance ps, $optimistic of them optimistic"
  exit 1
}
puts "hand-off timing model $corner: pass, [dict size $measured] figures within $tolerance ps"

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(LAYOUT_FILE) w]

# die outline
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [format "%.4f %.4f" [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]]
}
puts $channel "outline [join $corners { }]"

# macros
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel [format "macro %s %s %.4f %.4f %.4f %.4f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr macros
  }
}
close $channel
puts "congestion layout: [llength $corners] outline corners, $macros macros"

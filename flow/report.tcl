source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set report [open $::env(STAGE_DIR)/$::env(REPORT_NAME).txt w]
set failures {}
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# constraints that match nothing
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|does nothing|is dropped} $line]} { lappend failures "constraints: $line" }
}

# cells by kind
set counts {}
set areas {}
set slvt 0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch -regexp -- $name {
    {^fake}          { set kind macros }
    {^TAPCELL}       { set kind taps }
    {^(SDF|DFF|DHL|DLL)} { set kind flops }
    {^ICG}           { set kind clock_gates }
    {^(BUF|HB)}      { set kind buffers }
    {^(INV|CKINV)}   { set kind inverters }
    {^TIE}           { set kind ties }
    default          { set kind logic }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
  if {$kind ni {macros taps}} {
    incr logic
    if {[string match *_SL $name]} { incr slvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
dict for {kind area} $areas { set cell_area [expr {$cell_area + $area}] }
puts $report [format "core %.3f x %.3f um, utilization %.1f%% of the core (cells and macros)" \
  [um [$core dx]] [um [$core dy]] [expr {100 * $cell_area / $core_area}]]
puts $report [format "standard cells in the area that macros leave free: %.1f%%" \
  [expr {100 * ($cell_area - [dict get $areas macros]) / ($core_area - [dict get $areas macros])}]]
foreach kind {flops clock_gates buffers inverters ties logic taps macros} {
  if {[dict exists $counts $kind]} {
    puts $report [format "%-12s %7d %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }
}
puts $report [format "SLVT %d of %d standard cells, %.1f%%" $slvt $logic [expr {100.0 * $slvt / $logic}]]

# timing at the slow corner
estimate_parasitics -placement
with_output_to_variable wns { report_worst_slack -max -digits 1 }
with_output_to_variable tns { report_tns -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
puts $report [format "%s, clk at %.0f ps and gw_clk at %.0f ps, slow corner, placement parasitics" \
  $::env(REPORT_NAME) [get_property [get_clocks clk] period] [get_property [get_clocks gw_clk] period]]
puts $report [string trim $wns]
puts $report [string trim $tns]
puts $report "hold [string trim $hold]"

# unconstrained endpoints and other gaps in the constraints
with_output_to_variable setup_gaps { check_setup -verbose }
if {[string trim $setup_gaps] ne ""} {
  puts $report $setup_gaps
  lappend failures "check_setup reports gaps in the constraints"
}

# macros: inside the core, apart, and with the pin edge toward logic or a channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend failures "macro $name is turned [$inst getOrient]" }
  set pins_west [expr {[$inst getOrient] in {R0 MX}}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [string map {\\ {}} [$other getName]] overlap"
    }
    if {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set gap [expr {$pins_west ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
      if {$gap >= 0 && [um $gap] < 5.0} {
        lappend failures [format "macro %s has its pins %.1f um from %s" $name [um $gap] [string map {\\ {}} [$other getName]]]
      }
    }
  }
}

# legal placement
if {[catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }

# supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  with_output_to_variable grid_messages { set grid_failed [catch {check_power_grid -net $net} message] }
  puts $report [string trim $grid_messages]
  if {$grid_failed || [regexp {Cut off|nconnected} $grid_messages]} { lappend failures "power grid of $net: $message" }
}

puts $report "checks: [expr {[llength $failures] ? "[llength $failures] failed" : "passed"}]"
foreach failure [lrange $failures 0 49] { puts $report "FAIL $failure" }
close $report
if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] { puts "FAIL $failure" }
  exit 1
}

# corners
set corners {slow fast}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
define_corners {*}$corners
foreach corner $corners {
  # The typical corner serves power and drop, and its views lie beside the slow ones.
  if {$corner eq "typical"} {
    set cell_libs [string map {_SS_ _TT_} $::env(LIB_SLOW)]
  } else {
    set cell_libs $::env([dict get {slow LIB_SLOW fast LIB_FAST} $corner])
  }
  # the SRAM views are typical only and serve every corner
  foreach lib [concat $cell_libs $::env(MACRO_LIB)] {
    read_liberty -corner $corner $lib
  }
}

# design
if {[info exists ::env(START_DB)]} {
  read_db $::env(START_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}

# constraints
# The messages are kept, because a name in the constraints that matches nothing fails the report.
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages

# The functional constraints hold the scan controls low, which leaves the scan enable tree and the
# shift paths untimed. Repair runs with scan_en free, so that its tree is buffered by its slew and the
# shift paths get their hold, as sign-off checks both in the shift mode. scan_mode stays low, since
# it opens the reset bypass, and the raw reset would then be held to its 1.1 ns bound on every
# register.
proc free_scan_controls {} {
  unset_case_analysis [get_ports scan_en]
}

# wires
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire is an average of thin layers, and the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

set_dont_use [get_lib_cells $::env(DONT_USE)]

# The reset bypass gates stay as they are, so that case analysis on scan_mode cuts the raw reset.
set_dont_touch [get_cells -hierarchical *u_reset_bypass]

# stage figures
# Slack at each corner, the clock trees and the cells, printed after a stage under its name.
proc stage_figures {stage} {
  puts "$stage: timing"
  foreach corner $::corners {
    puts "$stage: $corner corner, hold groups first, then setup"
    report_check_types -max_delay -min_delay -corner $corner -format slack_only -digits 1
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach corner $::corners {
      report_clock_skew -corner $corner -digits 1
      foreach clock {clk gw_clk} {
        puts [format "%s: %s mean arrival at the registers, %s corner, %.1f" $stage $clock $corner [mean_clock_arrival $clock $corner]]
      }
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "%s: %d standard cells, %.1f um2, SLVT %d (%.1f%%)" $stage $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
}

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

# wires
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire is an average of thin layers, and the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

set_dont_use [get_lib_cells $::env(DONT_USE)]

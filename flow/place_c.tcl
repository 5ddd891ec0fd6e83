source [file dirname [info script]]/setup.tcl

free_scan_controls
set_routing_layers -signal M2-M7
set density 0.60

# start: the A netlist without its buffers
# The frozen logic check allows only sizes, buffers, inverter pairs, cloned gates and swapped pins
# against the A layout, and the A repair rebuilt 1,617 gates, so the C stepping starts from the
# final A netlist rather than its synthesis. Its clock tree, hold, repair and port buffers are taken
# out, and the scan chains stay in the A order. Macros, pins, taps and the power grid stay in place.
remove_fillers
set block [ord::get_db_block]
set before [llength [$block getInsts]]
unset_dont_touch [get_cells -hierarchical *u_reset_bypass]
remove_buffers
set_dont_touch [get_cells -hierarchical *u_reset_bypass]
puts "place: [expr {$before - [llength [$block getInsts]]}] buffers of the A layout removed"

# The taps of the A layout are marked placed, and a placement that starts from placed cells moves
# them off their rows as well, so they are fixed where they stand.
set taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    incr taps
  }
}
puts "place: $taps taps fixed in place"

global_placement -timing_driven -routability_driven -density $density

write_db $::env(STAGE_DIR)/global.odb
write_def $::env(STAGE_DIR)/global.def

# port buffers
# A reset pin that reaches a kept bypass gate got no buffer, so the gates are released meanwhile.
unset_dont_touch [get_cells -hierarchical *u_reset_bypass]
buffer_ports -inputs -outputs
set_dont_touch [get_cells -hierarchical *u_reset_bypass]

# repair and legal places
estimate_parasitics -placement
set repair_args {}
if {[info exists ::env(REPAIR_DESIGN_ARGS)]} { set repair_args $::env(REPAIR_DESIGN_ARGS) }
set timing_args {}
if {[info exists ::env(REPAIR_TIMING_ARGS)]} { set timing_args $::env(REPAIR_TIMING_ARGS) }
repair_design {*}$repair_args
detailed_placement
estimate_parasitics -placement
puts "place: setup repair on [thread_count] threads"
repair_timing -setup {*}$timing_args
detailed_placement
global_connect
check_placement -verbose
stage_figures place

write_db $::env(STAGE_DIR)/placed.odb
write_def $::env(STAGE_DIR)/placed.def

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/scan_order.tcl

free_scan_controls
set_routing_layers -signal M2-M7
set density 0.60

# chains in the A stepping's order
# The frozen logic check compares every flop's scan input with the A database, so the chains are
# joined before placement and the placer keeps their flops together.
scan::restitch $::env(STAGE_DIR)/scan_chains.txt $::env(SCAN_ORDER)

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
repair_design {*}$repair_args
detailed_placement
estimate_parasitics -placement
puts "place: setup repair on [thread_count] threads"
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose
stage_figures place

write_db $::env(STAGE_DIR)/placed.odb
write_def $::env(STAGE_DIR)/placed.def

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages
set_propagated_clock [all_clocks]
free_scan_controls
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# layers
# M8 and M9 carry the power straps. The clock trunks keep to M5 and up, as their estimates assume.
set_routing_layers -signal M2-M7 -clock M5-M7
# The cells reach their pins from M2, so it keeps more room for the router than the layers above.
# The global router leaves a few gcell edges over these reduced capacities where real tracks are
# still free. Without the adjustments it ends with none over, but 0.7% of the die then
# asks more than the detailed router can fill, against 0.2% with them.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15

# global route
puts "route: global route on [thread_count] threads"
global_route -congestion_iterations 50 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
# A trial route of a placement ends here. It routes once more at the full capacity of the layers, so
# that its overflow counts the gcell edges short of real tracks.
if {[info exists ::env(TRIAL_ROUTE)] && $::env(TRIAL_ROUTE)} {
  set_global_routing_layer_adjustment M2-M7 0
  global_route -congestion_iterations 50 -verbose
  exit
}
estimate_parasitics -global_routing
stage_figures global_route

# repair on the global routes
set repair_args {}
if {[info exists ::env(REPAIR_DESIGN_ARGS)]} { set repair_args $::env(REPAIR_DESIGN_ARGS) }
global_route -start_incremental
repair_design {*}$repair_args
set timing_args {}
if {[info exists ::env(REPAIR_TIMING_ARGS)]} { set timing_args $::env(REPAIR_TIMING_ARGS) }
repair_timing -setup -hold -setup_margin 10 -hold_margin 10 {*}$timing_args
# Sign-off read 8% more slew than these estimates on a weak driver with ten loads, so the limits are
# checked again behind hold repair, with a margin for the extracted wires.
repair_design {*}$repair_args -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repaired.rpt
global_connect
estimate_parasitics -global_routing
stage_figures repaired

# ASAP7 has no antenna rules, so this only confirms that none is broken.
puts "route: [check_antennas] antenna violations on the global routes"

write_db $::env(STAGE_DIR)/global_route.odb

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
puts "route: [check_antennas] antenna violations on the detailed routes"

write_db $::env(STAGE_DIR)/routed.odb
write_def $::env(STAGE_DIR)/routed.def

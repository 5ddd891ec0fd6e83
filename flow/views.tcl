source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages
set_propagated_clock [all_clocks]

# One corner a session: with several loaded, the fast view took the slow clock-to-output delays.
set corner [lindex $corners 0]
read_spef -corner $corner $::env(SPEF_FILE)
write_timing_model -corner $corner -library_name riser_pre_$corner $::env(STAGE_DIR)/riser_pre_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/riser_pre.lef
}

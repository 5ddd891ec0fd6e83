source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages
set_propagated_clock [all_clocks]

# fill
# Plain fillers close every row around the taps, each gap with those of the threshold voltage beside
# it. Decap cells laid after routing can break the spacing to the wires over them, so none is used.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# checks
puts "finish: [check_antennas] antenna violations"
drt::check_drc -output_file $::env(STAGE_DIR)/drc.rpt

# The layout is written before extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/riser_pre.odb
write_def $::env(STAGE_DIR)/riser_pre.def
write_verilog $::env(STAGE_DIR)/riser_pre.v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/riser_pre_pg.v

# extraction
# The kit has one set of extraction rules, which both corners read.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/riser_pre.spef
foreach corner $corners {
  read_spef -corner $corner $::env(STAGE_DIR)/riser_pre.spef
}
stage_figures final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
# A full repair fixes slew, setup and hold with both corners loaded. Hold is then repaired again in a
# session of one corner each, because the port budgets count from a register picked at the mean
# clock arrival, and with two corners loaded that pick suits neither: sign-off found 40 port paths
# 14 ps short of hold at the fast corner that the two-corner session read as met.
set repair [expr {[info exists ::env(REPAIR)] ? $::env(REPAIR) : "full"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "riser_pre"}]
set fill [expr {[info exists ::env(FILL)] ? $::env(FILL) : 1}]
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages
set_propagated_clock [all_clocks]
free_scan_controls
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15

# start
# Fillers come out of a filled start database, so that resized and new cells find room.
remove_fillers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(START_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(START_SPEF)
  }
} else {
  extract_parasitics -ext_model_file $rules
}
stage_figures start

set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# repair on the extracted wires
# The logic and the clock tree stay as routed, so repair only sizes cells, swaps threshold voltages,
# clones gates and adds buffers. Sign-off read up to 8% more slew than the flow on a few nets, so the
# limits keep a margin.
set repair_args {}
if {[info exists ::env(REPAIR_DESIGN_ARGS)]} { set repair_args $::env(REPAIR_DESIGN_ARGS) }
set eco_args {}
if {[info exists ::env(ECO_REPAIR_ARGS)]} { set eco_args $::env(ECO_REPAIR_ARGS) }
global_route -start_incremental
if {$repair eq "full"} {
  repair_design {*}$repair_args -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp {*}$eco_args
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$eco_args
# A hold cell on a long wire came out at 0.42 ns of slew, so the limits are checked behind it.
repair_design {*}$repair_args -slew_margin 20 -cap_margin 20

# legalize
# Only resized and new cells may move, so every other cell is locked for the legalizer.
# With KEEP_PLACEMENT set, resized cells stay where they are too, and a start cell that moves stops
# the session.
set keep_placement [expr {[info exists ::env(KEEP_PLACEMENT)] && $::env(KEEP_PLACEMENT)}]
set changed {}
set start_places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kept [dict exists $start_masters $name]
  if {$kept} { dict set start_places $name [$inst getLocation] }
  if {$kept && [dict get $start_masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    if {$kept && $keep_placement && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set removed 0
dict for {name master} $start_masters {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "finish: [llength $changed] cells changed or added, $removed removed"
if {$keep_placement} {
  set moved 0
  dict for {name place} $start_places {
    if {[[$block findInst $name] getLocation] ne $place} { incr moved }
  }
  if {$moved || $removed} { error "finish: $moved start cells moved and $removed removed" }
}

# reroute
# Each net of a changed cell loses its wires and is routed again.
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "finish: [dict size $rerouted] nets rerouted"
# The incremental global route takes the wires off the nets that it routes again, changed or not,
# so the detailed route runs even when repair changed nothing: a session without changes once left
# 1,575 nets open.
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
global_connect
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1

# fill
# Plain fillers close every row around the taps, each gap with those of the threshold voltage beside
# it. Decap cells laid after routing can break the spacing to the wires over them, so none is used.
if {$fill} {
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
}
check_placement -verbose

# checks
puts "finish: [check_antennas] antenna violations"
drt::check_drc -output_file $::env(STAGE_DIR)/$output.drc.rpt

# The layout is written before extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/$output.odb
write_def $::env(STAGE_DIR)/$output.def
write_verilog $::env(STAGE_DIR)/$output.v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/${output}_pg.v

# extraction
# The kit has one set of extraction rules, which both corners read. The figures are those of the
# functional mode, with the scan controls held low again.
extract_parasitics -ext_model_file $rules
write_spef $::env(STAGE_DIR)/$output.spef
foreach corner $corners {
  read_spef -corner $corner $::env(STAGE_DIR)/$output.spef
}
set_case_analysis 0 [get_ports scan_en]
stage_figures $output
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15

proc worst_slack {min_max corner} {
  set worst ""
  foreach end [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [format %.1f $worst]
}

# start
remove_fillers
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)
}
stage_figures before
set setup_before [worst_slack max slow]
set hold_before [worst_slack min fast]

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# frozen clock tree
# Buffers and gates that drive a clock net belong to the A stepping's tree, which the B stepping keeps
# as it is and where it is.
set locked {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}

# Repair runs with scan_en free, as in the finish stage, so that the shift paths keep their hold.
free_scan_controls
set repair_args {}
if {[info exists ::env(REPAIR_DESIGN_ARGS)]} { set repair_args $::env(REPAIR_DESIGN_ARGS) }
set eco_args {}
if {[info exists ::env(ECO_REPAIR_ARGS)]} { set eco_args $::env(ECO_REPAIR_ARGS) }
global_route -start_incremental

# slew and capacitance
repair_design {*}$repair_args -slew_margin 20 -cap_margin 20

# threshold voltage
# Each cell on the worst path to an end short of its margin is tried one threshold voltage further,
# faster for setup at the slow corner and slower for hold at the fast one. A swap stands where the
# end gains and the other check through the cell keeps its margin. The footprint stays, so the cell
# does not move.
proc swap_vt {check corner order} {
  if {$check eq "setup"} {
    lassign [list max $::env(SETUP_MARGIN) slack_min $::env(HOLD_MARGIN)] path_delay margin other other_margin
  } else {
    lassign [list min $::env(HOLD_MARGIN) slack_max $::env(SETUP_MARGIN)] path_delay margin other other_margin
  }
  set block [ord::get_db_block]

  # Path objects do not outlive a change of the netlist, so their pins are collected first.
  set short {}
  foreach end [find_timing_paths -path_delay $path_delay -corner $corner -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set outputs {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
    }
    lappend short [[$end vertex] pin] $outputs
  }

  set swaps 0
  foreach {endpoint outputs} $short {
    foreach pin $outputs {
      set slack [get_property $endpoint slack_$path_delay]
      if {$slack >= $margin} break
      set cell [$pin instance]
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_)(SL|L|R)$} $master -> stem vt]} continue
      set next [lindex $order [expr {[lsearch $order $vt] + 1}]]
      if {$next eq "" || [lsearch $order $vt] < 0} continue
      replace_cell $cell [lindex [get_lib_cells */$stem$next] 0]
      if {[get_property $endpoint slack_$path_delay] <= $slack || [get_property $pin $other] < $other_margin} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      } else {
        incr swaps
      }
    }
  }
  puts "eco: $swaps threshold voltage swaps for $check"
}

# setup
swap_vt setup slow {R L SL}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_last_gasp {*}$eco_args

# hold
swap_vt hold fast {SL L R}
set hold_args {}
if {[info exists ::env(ECO_HOLD_ARGS)]} { set hold_args $::env(ECO_HOLD_ARGS) }
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$eco_args {*}$hold_args
repair_design {*}$repair_args -slew_margin 20 -cap_margin 20

# changes
# A threshold voltage swap keeps the cell's name up to the suffix, and a resize keeps its function.
set resized {}
set swapped {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $inst
    continue
  }
  set before [lindex [dict get $start_cells $name] 0]
  set after [[$inst getMaster] getName]
  if {$before eq $after} continue
  if {[regsub {_[A-Z]+$} $before ""] eq [regsub {_[A-Z]+$} $after ""]} {
    lappend swapped $inst
  } else {
    lappend resized $inst
  }
}
set removed 0
dict for {name cell} $start_cells {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: [llength $resized] cells resized"
puts "eco: [llength $swapped] cells swapped to another threshold voltage"
puts "eco: [llength $added] cells added"
if {$removed} {
  error "eco: $removed cells of the start database were removed"
}

# legalize
# Only resized and added cells may move, so every other cell is locked for the legalizer.
foreach inst [$block getInsts] {
  if {$inst in $resized || $inst in $added} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# reroute
# The nets of every changed or moved cell lose their wires and are routed again. The incremental
# global route takes the wires off such nets itself, even where a swap of threshold voltage kept the
# pin shapes. Repair can shift an unchanged neighbour aside to make room for a new cell.
set moved {}
dict for {name cell} $start_cells {
  set inst [$block findInst $name]
  if {[lindex $cell 0] eq [[$inst getMaster] getName] && [$inst getLocation] ne [lindex $cell 1]} {
    lappend moved $inst
  }
}
puts "eco: [llength $moved] unchanged cells moved"

set rerouted {}
foreach inst [concat $resized $swapped $added $moved] {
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
puts "eco: [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
global_connect
if {[dict size $rerouted]} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
}

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# checks
puts "eco: [check_antennas] antenna violations"
drt::check_drc -output_file $::env(STAGE_DIR)/riser_pre.drc.rpt

write_db $::env(STAGE_DIR)/riser_pre.odb
write_def $::env(STAGE_DIR)/riser_pre.def
write_verilog $::env(STAGE_DIR)/riser_pre.v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/riser_pre_pg.v

# extraction
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $::env(STAGE_DIR)/riser_pre.spef
foreach corner $corners {
  read_spef -corner $corner $::env(STAGE_DIR)/riser_pre.spef
}
set_case_analysis 0 [get_ports scan_en]
stage_figures after
puts "eco: setup slack at the slow corner $setup_before ps before, [worst_slack max slow] ps after"
puts "eco: hold slack at the fast corner $hold_before ps before, [worst_slack min fast] ps after"
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

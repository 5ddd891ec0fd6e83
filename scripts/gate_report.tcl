# corner
if {![info exists ::env(CORNER)]} { error "CORNER is not set (slow or fast)" }
set corner $::env(CORNER)
if {![dict exists {slow LIB_SLOW fast LIB_FAST} $corner]} { error "unknown corner $corner" }
set cell_libs $::env([dict get {slow LIB_SLOW fast LIB_FAST} $corner])
foreach file [concat $cell_libs $::env(MACRO_LIB) $::env(DEF_FILE) $::env(SDC_FILE) $::env(GATE_LIST)] {
  if {![file readable $file]} { error "$file cannot be read" }
}

# design
foreach lib [concat $cell_libs $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# The wires are extracted here as the sign-off extracts them, with the kit's rules and via
# resistances.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(GATE_LIST)
set min_max [expr {$corner eq "slow" ? "max" : "min"}]
worst_slack -max

# flat names hold their hierarchy behind escaped slashes
proc flat {name} {
  string map {/ \\/} $name
}

proc arrival {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise $min_max]
  if {$path eq "NULL" || $path eq ""} { error "no arrival at $pin" }
  sta::time_sta_ui [$path arrival]
}

# worst path to a pin: slack and the check's own margin (setup or hold time)
proc check {pin min_max} {
  set ends [find_timing_paths -to [get_pins $pin] -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { error "no timed path ends at $pin" }
  set end [lindex $ends 0]
  list [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end margin]]
}

# each gate: its cell, the net its clock comes from, where its enable is taken, its delay to the
# macro pin, and the enable check at the gate against that at the macro's own enable pin
puts "gates: $corner corner, [expr {$min_max eq "max" ? "setup" : "hold"}] checks"
foreach gate $macro_gates {
  lassign $gate name master macro clock_pin enable_pin clock
  set inst [$block findInst [flat $name]]
  if {$inst eq "NULL"} { error "$name is not in the layout" }
  set source [[[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] findITerm A]
  set tap [[$source getNet] getName]
  set enable [[[$inst findITerm ENA] getNet] getName]
  set gate_pin [flat $name]
  set macro_pin [flat $macro]
  set delay [expr {[arrival $macro_pin/$clock_pin $min_max] - [arrival $gate_pin/CLK $min_max]}]
  lassign [check $gate_pin/ENA $min_max] gate_slack gate_margin
  lassign [check $macro_pin/$enable_pin $min_max] macro_slack macro_margin
  puts [format "gate %s %s tap %s enable %s delay %.1f gate_check %.1f slack %.1f macro_check %.1f slack %.1f" \
    $name [[$inst getMaster] getName] $tap $enable $delay $gate_margin $gate_slack $macro_margin $macro_slack]
}

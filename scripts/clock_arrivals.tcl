# corner
if {![info exists ::env(CORNER)]} { error "CORNER is not set (slow or fast)" }
set corner $::env(CORNER)
if {![dict exists {slow LIB_SLOW fast LIB_FAST} $corner]} { error "unknown corner $corner" }
set cell_libs $::env([dict get {slow LIB_SLOW fast LIB_FAST} $corner])
foreach file [concat $cell_libs $::env(MACRO_LIB) $::env(DEF_FILE) $::env(SDC_FILE)] {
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

# parasitics
# The wires are extracted again here with the kit's rules and via resistances, as the sign-off
# extracts them. The layout tool's own extraction gives the median net 16% more capacitance, which
# read the worst setup of the C stepping 8 ps under the sign-off's.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "periods: [join [lmap clock [all_clocks] { format "%s %.0f ps" [get_name $clock] [get_property $clock period] }] {, }], $corner corner"

# unit of an instance: its first name, with the engine and bank numbers taken off
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  regexp {^([^/.]+)} $name -> first
  if {[regexp {^g_engine\[} $first]} { return merge_engine }
  regsub {_[0-9]+$} $first {} first
  if {[regexp {^u_} $first]} { return [string range $first 2 end] }
  return top
}

proc spread {values} {
  set mean [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

proc arrival {pin analysis} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $analysis]
  if {$path eq "NULL" || $path eq ""} { return {} }
  sta::time_sta_ui [$path arrival]
}

# register arrivals by unit
# The timer finds arrivals only when a slack is asked for.
worst_slack -max
foreach clock {clk gw_clk} {
  set by_unit [dict create]
  set all {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set late [arrival $pin max]
    if {$late eq {}} { error "no arrival at [get_full_name $pin]" }
    dict lappend by_unit [unit_of [get_full_name $pin]] $late
    lappend all $late
  }
  lassign [spread $all] low mean high
  set register_mean($clock) $mean
  puts [format "registers %s all %d %.1f %.1f %.1f" $clock [llength $all] $low $mean $high]
  dict for {unit values} $by_unit {
    puts [format "registers %s %s %d %.1f %.1f %.1f" $clock $unit [llength $values] {*}[spread $values]]
  }
}

# macro clock pins, late and early, against the mean of their clock's registers, and the worst
# slack of the paths that the pin launches (setup) and of those that it captures (setup, hold)
# Moving a pin's clock later by d ps adds d to its capture setup slack and takes d from its launch
# setup slack and its capture hold slack.
proc worst_path_slack {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  if {$worst eq {}} { return "none" }
  format %.1f $worst
}
set macros [get_cells -filter "ref_name =~ fake*"]
foreach pin [lsort [lmap pin [get_pins -of_objects $macros -filter is_clock] { get_full_name $pin }]] {
  set object [get_pins $pin]
  set clocks [lmap each [get_property $object clocks] { get_name $each }]
  if {[llength $clocks] != 1} { error "$pin is on the clocks {$clocks}" }
  set late [arrival $object max]
  set early [arrival $object min]
  set launch [worst_path_slack -from $object -path_delay max]
  # a register file's read clock captures its read pins, its write clock the write pins
  set captured [get_pins -of_objects [get_cells -of_objects $object] -filter "direction == input && !is_clock"]
  set clock_pin [get_property $object lib_pin_name]
  if {$clock_pin in {rclk wclk}} {
    set side [string index $clock_pin 0]
    set captured [lmap each $captured { if {[string index [get_property $each lib_pin_name] 0] eq $side} { set each } else continue }]
  }
  set capture_setup [worst_path_slack -to $captured -path_delay max]
  set capture_hold [worst_path_slack -to $captured -path_delay min]
  puts [format "macro %s %s %s %.1f %.1f %+.1f launch %s capture %s hold %s" [string map {\\ {}} $pin] [unit_of $pin] $clocks \
    $late $early [expr {$late - $register_mean($clocks)}] $launch $capture_setup $capture_hold]
}

# hold buffers by what they serve
# A chain of buffers is followed to the first pin that is not a buffer input: a scan input, a macro
# pin or logic.
proc served_by {inst} {
  set kinds {}
  set nets [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { $iterm getNet } else continue }]
  for {set step 0} {$step < 40 && [llength $nets]} {incr step} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] { lappend kinds port }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} { lappend kinds macro; continue }
        if {[regexp {^(BUF|HB)} [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} { lappend next [$output getNet] }
          }
          continue
        }
        lappend kinds [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "logic"}]
      }
    }
    set nets $next
  }
  lsort -unique $kinds
}
set hold [dict create scan 0 macro 0 logic 0 port 0 mixed 0]
set hold_total 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {![string match hold* [$inst getName]]} continue
  incr hold_total
  set kinds [served_by $inst]
  dict incr hold [expr {[llength $kinds] == 1 ? $kinds : "mixed"}]
}
puts [format "cells %d, hold buffers %d (%s)" $cells $hold_total [join [lmap {kind count} $hold { format "%s %d" $kind $count }] {, }]]

# worst slack by unit of the endpoint, setup and hold
# The endpoints are the timer's own, so the clock gate enables count as they do in the sign-off.
set endpoints [sta::endpoints]
set worst [dict create]
foreach pin $endpoints {
  set name [get_full_name $pin]
  if {[string match {*/SI} $name] || [string match {*/SE} $name]} continue
  set unit [unit_of $name]
  if {[get_property [get_cells -quiet -of_objects $pin] ref_name] ne ""} {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} { set unit "macro $unit" }
  }
  foreach {analysis property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack > 1e6 || $slack < -1e6} continue
    set key [list $unit $analysis]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $name]
    }
  }
}
foreach key [lsort [dict keys $worst]] {
  lassign $key unit analysis
  lassign [dict get $worst $key] slack name
  puts [format "slack %s %s %.1f %s" $analysis [string map {{ } _} $unit] $slack [string map {\\ {}} $name]]
}

# full paths into the pins that REPORT_PINS names, setup and hold
if {[info exists ::env(REPORT_PINS)]} {
  foreach pin $::env(REPORT_PINS) {
    report_checks -to [get_pins $pin] -path_delay max -digits 1
    report_checks -to [get_pins $pin] -path_delay min -digits 1
  }
}

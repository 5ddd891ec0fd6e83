set failures 0
proc result {passed name figure} {
  global failures
  if {!$passed} { incr failures }
  puts [format "%s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}
proc figure {name value} {
  puts [format "FIGURE %s %.2f" $name $value]
}
proc spread {values} {
  set mean [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# corner
# Each corner is timed in a session of its own with that corner's cell views only, so a run names
# exactly one corner.
if {![info exists ::env(CORNER)]} { error "CORNER is not set (slow or fast)" }
set corner $::env(CORNER)
if {![dict exists {slow LIB_SLOW fast LIB_FAST} $corner]} { error "unknown corner $corner" }
set cell_libs $::env([dict get {slow LIB_SLOW fast LIB_FAST} $corner])
if {![llength $cell_libs]} { error "no cell views for the $corner corner" }
foreach file [concat $cell_libs $::env(MACRO_LIB) $::env(DEF_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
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
set dbu [$block getDbUnitsPerMicron]

# cells by kind
# Fillers and decaps carry no logic. Taps take part in the area but have no choice of threshold
# voltage, so they are left out of the share.
set macro_area 0.0
set cell_area 0.0
set macro_masters {}
set logic_cells 0
set flavors [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macro_masters $name 1
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    lappend unknown $name
    continue
  }
  incr logic_cells
  dict incr flavors $flavor
}
if {[llength $unknown]} { error "cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 9]" }
if {!$logic_cells || ![dict size $macro_masters]} { error "$::env(DEF_FILE) holds no standard cells or no macros" }

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]
puts [format "area: core %.1f um2, macros %.1f um2, standard cells %.1f um2 with taps" $core_area $macro_area $cell_area]
figure utilization_core_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]
figure utilization_free_pct [expr {100 * $cell_area / $free_area}]

# threshold voltage
set slvt_cap 28.0
set slvt_share [expr {100.0 * [dict get $flavors SL] / $logic_cells}]
figure slvt_share_pct $slvt_share
result [expr {$slvt_share <= $slvt_cap}] slvt_share [format "%d of %d cells SLVT (%.2f%%, at most %.0f%%), %d LVT, %d RVT" \
  [dict get $flavors SL] $logic_cells $slvt_share $slvt_cap [dict get $flavors L] [dict get $flavors R]]

# parasitics and constraints
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} { error "the time unit of the $corner views is not 1 ps" }
puts "periods: [join [lmap clock [all_clocks] { format "%s %.0f ps" [get_name $clock] [get_property $clock period] }] {, }]"

# annotation
# A net without extracted parasitics would be timed as a bare pin load. Outputs that drive nothing
# (unused read data and carry outputs) have no wire and are the only drivers let through.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers\.(.*)Found ([0-9]+) partially unannotated drivers} $annotation -> unannotated listing partial]} {
  error "unparsed annotation report: $annotation"
}
set listed 0
set loaded {}
foreach line [split $listing \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr listed
  if {[regexp {^(.*[^\\])/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL" || [set driver [$inst findITerm $pin_name]] eq "NULL"} { error "unannotated driver $name not found" }
  } elseif {[set driver [$block findBTerm $name]] eq "NULL"} {
    error "unannotated driver $name not found"
  }
  set net [$driver getNet]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  if {$loads} { lappend loaded $name }
}
if {$listed != $unannotated} { error "annotation report lists $listed of $unannotated unannotated drivers" }
result [expr {![llength $loaded] && !$partial}] parasitics \
  [string trimright "$unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial partly annotated [lrange $loaded 0 4]"]

# clock sinks
# The register clock pins come from the timing graph. A write clock of a register file launches
# nothing, so the macro clock pins are added from the views.
set macro_cells {}
foreach master [dict keys $macro_masters] {
  lappend macro_cells {*}[get_cells -hierarchical -filter "ref_name == $master"]
}
set macro_clock_pins [get_pins -of_objects $macro_cells -filter is_clock]
if {![llength $macro_clock_pins]} { error "no macro clock pins found" }
set clocked {}
foreach clock {clk gw_clk} {
  if {![llength [get_clocks -quiet $clock]]} { error "clock $clock is not defined in $::env(SDC_FILE)" }
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] [list $pin flop]
  }
  foreach pin $macro_clock_pins {
    if {$clock in [lmap each [get_property $pin clocks] { get_name $each }]} {
      dict set sinks [get_full_name $pin] [list $pin macro]
      lappend clocked [get_full_name $pin]
    }
  }

  # arrival of the rising edge at every sink, late and early
  set late [dict create flop {} macro {}]
  set register_late {}
  set register_early {}
  dict for {name sink} $sinks {
    lassign $sink pin kind
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach analysis {max min} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $analysis]
      if {$path eq "NULL" || $path eq ""} { error "no $clock arrival at $name" }
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
    dict lappend late $kind [lindex $arrivals 0]
    if {[get_property $pin is_register_clock]} {
      lappend register_late [lindex $arrivals 0]
      lappend register_early [lindex $arrivals 1]
    }
  }
  set flops [llength [dict get $late flop]]
  set macros [llength [dict get $late macro]]
  if {!$flops || !$macros} { error "$clock reaches $flops flops and $macros macro clock pins" }

  # The timing tool's own latency report must agree with the arrivals above on the register clock
  # pins, which it covers: earliest arrival of the early analysis, latest of the late one.
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 2
  set report [sta::redirect_string_end]
  if {![regexp {rise -> rise\s.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s+([-0-9.]+) skew} $report -> report_min report_max report_skew]} {
    error "unparsed clock latency report of $clock:\n$report"
  }
  set expected_min [tcl::mathfunc::min {*}$register_early]
  set expected_max [tcl::mathfunc::max {*}$register_late]
  result [expr {abs($report_min - $expected_min) < 0.006 && abs($report_max - $expected_max) < 0.006}] ${clock}_latency \
    [format "report %.2f to %.2f ps, register clock pins %.2f to %.2f ps, %s corner" $report_min $report_max $expected_min $expected_max $corner]

  # insertion delay and skew over the late arrivals
  lassign [spread [concat {*}[dict values $late]]] low mean high
  puts [format "%s: %d flops at %.2f, %.2f, %.2f ps and %d macro clock pins at %.2f, %.2f, %.2f ps (min, mean, max of late arrivals, %s corner)" \
    $clock $flops {*}[spread [dict get $late flop]] $macros {*}[spread [dict get $late macro]] $corner]
  figure ${clock}_${corner}_insertion_min_ps $low
  figure ${clock}_${corner}_insertion_mean_ps $mean
  figure ${clock}_${corner}_insertion_max_ps $high
  figure ${clock}_${corner}_skew_ps [expr {$high - $low}]

  # mean register insertion, against that of the layout whose slot this one takes
  lassign [spread [dict get $late flop]] flop_low flop_mean flop_high
  figure ${clock}_${corner}_register_mean_ps $flop_mean
  if {[info exists ::env(INSERTION_REFERENCE)]} {
    set reference_file [string map [list CORNER $corner] $::env(INSERTION_REFERENCE)]
    if {![file readable $reference_file]} { error "$reference_file cannot be read" }
    set handle [open $reference_file]
    set text [read $handle]
    close $handle
    if {![regexp "FIGURE ${clock}_${corner}_register_mean_ps (\\S+)" $text -> reference]} {
      error "$reference_file gives no mean register insertion of $clock"
    }
    set limit 10.0
    result [expr {abs($flop_mean - $reference) <= $limit}] ${clock}_insertion_match \
      [format "mean register insertion %.2f ps against %.2f ps in the reference, %+.2f ps (at most %.0f), %s corner" $flop_mean $reference [expr {$flop_mean - $reference}] $limit $corner]
  }
}

# every macro clock pin is on one of the clocks
set unclocked {}
foreach pin $macro_clock_pins {
  if {[get_full_name $pin] ni $clocked} { lappend unclocked [get_full_name $pin] }
}
result [expr {![llength $unclocked]}] macro_clocks [string trimright "[llength $macro_clock_pins] macro clock pins, [llength $unclocked] on neither clock [lrange $unclocked 0 4]"]

puts "layout figures: $corner corner, $failures failed"
exit [expr {$failures != 0}]

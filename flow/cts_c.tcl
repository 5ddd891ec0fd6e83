source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_c.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins
# The register tree is built as in the A stepping, so that its insertion stays that of the A slot.
# The macros' clock pins are taken off the clock nets first and each hung on the tree at its own
# arrival afterwards.
set clock_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $port]] getNet]
  }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net in $clock_nets} {
      lappend macro_clock_pins $iterm [$net getName]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] macro clock pins taken off the clock nets"

# register tree
# On this placement the A stepping's buffers, up to BUFx12f, gave two more levels and 26 ps more
# insertion than in the A layout. With BUFx16f in the tree too, the insertion is that of the A tree.
set tree_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
if {[info exists ::env(EXTRA_TREE_BUFFERS)]} { lappend tree_buffers {*}$::env(EXTRA_TREE_BUFFERS) }
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} { set cts_args $::env(CTS_ARGS) }
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$cts_args

set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages
set_propagated_clock [all_clocks]
free_scan_controls
estimate_parasitics -placement

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} { return {} }
  sta::time_sta_ui [$path arrival]
}

# mean late arrival at the registers of each clock, slow corner
foreach clock {clk gw_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend arrivals [late_arrival $pin]
  }
  set register_mean($clock) [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
  puts [format "cts: %s registers at %.1f ps (late, mean of %d)" $clock $register_mean($clock) [llength $arrivals]]
}

# root delay
# Buffers between the clock pin and the root buffer bring the mean register arrival of a clock up to
# its aim, one at a time, while that brings it nearer.
dict for {clock aim} $register_insertion_aims {
  set port_net [[$block findBTerm $clock] getNet]
  for {set step 0} {$step < 4 && $register_mean($clock) < $aim - 4.0} {incr step} {
    set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" } else continue }]
    lassign [[$block findBTerm $clock] getFirstPinLocation] found x y
    set name ${clock}_root_delay_$step
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
    detailed_placement
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_macro]} continue
      lappend arrivals [late_arrival $pin]
    }
    set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
    if {abs($mean - $aim) > abs($register_mean($clock) - $aim)} {
      # the buffer overshot by more than it gained, so it comes out again
      set buffer [$block findInst $name]
      set net [$block findNet $name]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $port_net }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    set register_mean($clock) $mean
    puts [format "cts: %s root delay %d, registers at %.1f ps for an aim of %.1f" $clock [expr {$step + 1}] $mean $aim]
  }
}

# taps of each clock tree
# Every net that a tree buffer drives, down from the clock port through buffers only, so never
# behind a clock gate, with the late arrival at its driver.
proc tree_root {net} {
  for {set step 0} {$step < 40} {incr step} {
    if {[llength [$net getBTerms]]} { return $net }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return NULL }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
set taps {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set root [tree_root $net]
  if {$root eq "NULL"} continue
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set arrival [late_arrival $pin]
  if {$arrival eq {}} continue
  lassign [$driver getAvgXY] found x y
  dict lappend taps [$root getName] [list $net $x $y $arrival]
}

# macro clock pins on the tree
# A macro's clock pins get two buffers of their own: one beside the driver of the tap net, which
# drives the long wire, and one beside the macro's pin edge, which drives the pins. A single buffer
# at the tap gave 130 ps of slew and 90 ps of wire delay at a delta FIFO 54 um away. Taps within
# reach are tried in the order of their expected arrival at the pins, and the nearest to the aim is
# kept.
proc hang {iterms net name} {
  global block dbu
  foreach iterm $iterms { $iterm connect $net }
  set pins [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  lassign [[$net getFirstOutput] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_tap -net_name ${name}_tap
  set inst [[lindex $iterms 0] getInst]
  set box [$inst getBBox]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -3.0 : 3.0}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]] -buffer_name ${name}_pin -net_name ${name}_pin
  estimate_parasitics -placement
  late_arrival [lindex $pins 0]
}
proc unhang {iterms} {
  set net [[lindex $iterms 0] getNet]
  for {set step 0} {$step < 2} {incr step} {
    set buffer [[$net getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    if {$step == 0} {
      foreach iterm $iterms { $iterm disconnect }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

# pins by macro and offset, so that a register file's two clocks share a buffer when they share an aim
set groups {}
foreach {iterm root} $macro_clock_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set plain [string map {\\ {}} $name]
  set offset {}
  foreach {pattern value} $macro_clock_offsets {
    if {[string match $pattern $plain]} { set offset $value; break }
  }
  if {$offset eq {}} { error "the clock plan gives no arrival for $plain" }
  dict lappend groups [list [$iterm getInst] $root $offset] $iterm
}

# The delay that the two buffers and their wires add after the tap's driver grows with the way to
# the macro. It is fitted to every hang so far as a + b * distance, from a first guess.
set samples {{0.0 40.0} {100.0 80.0}}
proc expected_added {distance} {
  global samples
  set n [llength $samples]
  set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
  foreach sample $samples {
    lassign $sample x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    set sxx [expr {$sxx + $x * $x}]; set sxy [expr {$sxy + $x * $y}]
  }
  set slope [expr {($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx)}]
  expr {($sy - $slope * $sx) / $n + $slope * $distance}
}

set index 0
set misses 0
dict for {key iterms} $groups {
  lassign $key inst root offset
  set clock [expr {$root eq "gw_clk" ? "gw_clk" : "clk"}]
  set aim [expr {$register_mean($clock) + $offset}]
  lassign [[lindex $iterms 0] getAvgXY] found x y

  set best {}
  set tried {}
  set index [incr index]
  foreach reach {100 160} {
    set candidates {}
    foreach tap [dict get $taps $root] {
      lassign $tap net tap_x tap_y arrival
      set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
      if {$distance <= $reach && [$net getName] ni $tried} { lappend candidates [list $net $arrival $distance] }
    }
    for {set try 0} {$try < 4 && [llength $candidates]} {incr try} {
      # the expected miss, and a tenth of the way in um against long wires
      set order [lsort -real -index 0 [lmap candidate $candidates {
        lassign $candidate net arrival distance
        if {[$net getName] in $tried} continue
        list [expr {abs($arrival + [expected_added $distance] - $aim) + 0.1 * $distance}] {*}$candidate
      }]]
      if {![llength $order]} break
      lassign [lindex $order 0] cost net arrival distance
      lappend tried [$net getName]
      set reached [hang $iterms $net macro_clock_$index]
      lappend samples [list $distance [expr {$reached - $arrival}]]
      puts [format "cts: try %s on %s, %.1f um, tap at %.1f, reached %.1f" [string map {\\ {}} [$inst getName]] [$net getName] $distance $arrival $reached]
      if {$best eq {} || abs($reached - $aim) < abs([lindex $best 1] - $aim)} {
        set best [list $net $reached $distance]
      }
      if {abs($reached - $aim) <= $macro_clock_tolerance} break
      unhang $iterms
    }
    if {[[lindex $iterms 0] getNet] ne "NULL"} break
  }
  lassign $best net reached distance
  if {[[lindex $iterms 0] getNet] eq "NULL"} {
    set reached [hang $iterms $net macro_clock_$index]
  }
  if {abs($reached - $aim) > $macro_clock_tolerance} { incr misses }
  puts [format "cts: %s %s on %s, %.1f um away, at %.1f ps for an aim of %.1f (%+.0f)" [string map {\\ {}} [$inst getName]] \
    [join [lmap iterm $iterms { [$iterm getMTerm] getName }] ,] [$net getName] $distance $reached $aim $offset]
}
puts "cts: $misses macro clock groups outside $macro_clock_tolerance ps of their aim"

write_db $::env(STAGE_DIR)/tree.odb
stage_figures tree

# repair
# The HB delay cells are barred with the other small cells, and serve the hold of the SRAM inputs.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set repair_args {}
if {[info exists ::env(REPAIR_DESIGN_ARGS)]} { set repair_args $::env(REPAIR_DESIGN_ARGS) }
set timing_args {}
if {[info exists ::env(REPAIR_TIMING_ARGS)]} { set timing_args $::env(REPAIR_TIMING_ARGS) }
repair_design {*}$repair_args -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -setup_margin 20 -hold_margin 10 {*}$timing_args
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
stage_figures cts

write_db $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def

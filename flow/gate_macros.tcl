source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages
set_propagated_clock [all_clocks]
source $::env(GATE_LIST)

# A's arrivals are read twice: on its extracted wires, which D's are held to once routed, and under
# the placement estimate, which the choice of sizes below compares with. The late arrival is the slow
# corner's and the early one the fast corner's.
remove_fillers
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)
}

# The router follows every change from here on, and routes only the nets that it touched.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15
global_route -start_incremental

proc arrival {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise $min_max]
  if {$path eq "NULL" || $path eq ""} { error "no clock arrival at $pin" }
  sta::time_sta_ui [$path arrival]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc sinks {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# the A clock of each macro
# Each macro clock pin hangs from a buffer of its own beside a leaf of the register tree. A register
# file's two pins on the main clock share one such buffer.
set units {}
foreach gate $macro_gates {
  lassign $gate name master macro clock_pin enable_pin clock
  set macro_inst [$block findInst $macro]
  if {$macro_inst eq "NULL"} { error "$macro is not in the database" }
  set pin_iterm [$macro_inst findITerm $clock_pin]
  set net [$pin_iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![is_buffer $driver]} { error "$macro/$clock_pin is driven by [$driver getName], not a buffer" }
  foreach iterm [sinks $net] {
    if {[$iterm getInst] ne $macro_inst} { error "[$driver getName] also drives [[$iterm getInst] getName]" }
  }
  set late [arrival $macro/$clock_pin max]
  set early [arrival $macro/$clock_pin min]
  dict set a_arrival $macro/$clock_pin [list $late $early]
  dict lappend units [$driver getName] $gate
  puts [format "gate: %s/%s on %s (%s) from %s, A arrival %.1f slow %.1f fast" $macro $clock_pin \
    [$driver getName] [[$driver getMaster] getName] [[[$driver findITerm A] getNet] getName] $late $early]
}
estimate_parasitics -placement
foreach gate $macro_gates {
  set pin [lindex $gate 2]/[lindex $gate 3]
  dict set estimated_arrival $pin [list [arrival $pin max] [arrival $pin min]]
}

# enables
# A gate takes its enable ahead of the buffers and inverters that serve only macro enable pins, which
# hold the macros' inputs and would cost the gate's enable their delay. Where that chain inverts, the
# gates of that source share a new inverter, the smallest, because its input loads the worst A path
# (delta_ready to the delta FIFO read enables): an INVx4 there took that path from +25.5 to +9.7 ps at
# the slow corner, an INVx1 to +19.4 ps.
proc enable_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} break
    set only_macros 1
    foreach sink [sinks $net] {
      set kind [[[$sink getInst] getMaster] getName]
      if {![string match fake* $kind] && ![regexp {^(BUF|HB|INV)} $kind]} { set only_macros 0 }
    }
    if {!$only_macros} break
    if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm A] getNet]
  }
  list $net $inverted
}

# scan enable tree: every net that scan_en reaches through buffers
set scan_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
  foreach iterm [sinks [lindex $scan_nets $index]] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} { lappend scan_nets [[$inst findITerm Y] getNet] }
  }
}

proc nearest_net {nets x y} {
  set best {}
  foreach net $nets {
    foreach iterm [sinks $net] {
      lassign [$iterm getAvgXY] found px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
  }
  lindex $best 1
}

# gates
set inverters {}
# Each gate is placed beside its macro clock pin, so that it drives the pin over a short wire. It is
# placed at the widest of its sizes, so that any other fits the same site.
set gate_masters {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set widest [lindex [lsort -integer -index 1 [lmap master $gate_masters { list $master [[$db findMaster $master] getWidth] }]] end 0]
foreach gate $macro_gates {
  lassign $gate name master macro clock_pin enable_pin clock
  set macro_inst [$block findInst $macro]
  set pin_iterm [$macro_inst findITerm $clock_pin]
  set clock_net [$pin_iterm getNet]
  lassign [enable_source [$macro_inst findITerm $enable_pin]] enable inverted
  if {$inverted} {
    if {![dict exists $inverters [$enable getName]]} {
      set source [[$enable getFirstOutput] getInst]
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_SL] [$enable getName]_enable_inv]
      $inverter setLocation {*}[$source getLocation]
      $inverter setPlacementStatus PLACED
      set inverted_net [odb::dbNet_create $block [$enable getName]_enable]
      [$inverter findITerm A] connect $enable
      [$inverter findITerm Y] connect $inverted_net
      dict set inverters [$enable getName] $inverted_net
    }
    set enable [dict get $inverters [$enable getName]]
  }
  lassign [$pin_iterm getAvgXY] found x y
  # A slash in a name is escaped, as synthesis writes its flat names, or the sign-off's timer takes
  # it for a level of hierarchy and reads no parasitics for the gate's nets.
  set flat_name [string map {/ \\/} $name]
  set inst [odb::dbInst_create $block [$db findMaster $widest] $flat_name]
  $inst setLocation [expr {$x - 3 * $dbu}] [expr {$y - $dbu / 4}]
  $inst setPlacementStatus PLACED
  set gated [odb::dbNet_create $block ${flat_name}_gclk]
  $gated setSigType CLOCK
  $pin_iterm disconnect
  $pin_iterm connect $gated
  [$inst findITerm GCLK] connect $gated
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm ENA] connect $enable
  [$inst findITerm SE] connect [nearest_net $scan_nets $x $y]
  puts [format "gate: %s enable from %s%s" $name [$enable getName] [expr {$inverted ? ", inverted" : ""}]]
}
global_connect

# legalize
# A's cells keep their places, so only the gates move to legal sites, before their clocks are timed.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach gate $macro_gates {
  set inst [$block findInst [lindex $gate 0]]
  lassign [[[$block findInst [lindex $gate 2]] findITerm [lindex $gate 3]] getAvgXY] found x y
  lassign [$inst getLocation] gx gy
  puts [format "gate: %s %.1f um from its pin" [lindex $gate 0] [expr {(abs($gx - $x) + abs($gy - $y)) / double($dbu)}]]
}

# clock arrival of each gated pin
# The gate adds its own delay, and its clock pin loads the macro's buffer less than the macro did.
# The two nearly cancel, so each macro keeps its buffer and leaf, and the gates and the buffer are
# sized so that every pin keeps its A arrival: within 10 ps at the slow corner, and at the fast corner
# no later and at most 10 ps earlier. A buffer keeps its footprint, because a new one would move its
# pins and reroute the leaf net with the registers on it. Every choice is timed on all macros at once,
# since they share no buffer.
proc apply_choice {unit buffer_vt gate_master} {
  global block db units
  set driver [$block findInst $unit]
  set stem [regsub {_[A-Z]+$} [[$driver getMaster] getName] ""]
  $driver swapMaster [$db findMaster ${stem}_$buffer_vt]
  foreach gate [dict get $units $unit] {
    [$block findInst [lindex $gate 0]] swapMaster [$db findMaster $gate_master]
  }
}

proc window_cost {gates reference} {
  set cost 0.0
  set deltas {}
  foreach gate $gates {
    set pin [lindex $gate 2]/[lindex $gate 3]
    lassign [dict get $reference $pin] late early
    set slow [expr {[arrival $pin max] - $late}]
    set fast [expr {[arrival $pin min] - $early}]
    set cost [expr {max($cost, abs($slow + 2.0) / 8.0, abs($fast + 4.0) / 4.0)}]
    lappend deltas [format %.1f/%.1f $slow $fast]
  }
  list $cost $deltas
}

proc choose {gate_masters reference parasitics label} {
  global units vts
  set results {}
  foreach buffer $vts {
    foreach gate_master $gate_masters {
      dict for {unit gates} $units {
        apply_choice $unit $buffer $gate_master
      }
      if {$parasitics eq "placement"} { estimate_parasitics -placement }
      dict for {unit gates} $units {
        dict lappend results $unit [concat [window_cost $gates $reference] $buffer $gate_master]
      }
    }
  }
  set out [open $::env(STAGE_DIR)/choices_$label.txt w]
  dict for {unit choices} $results {
    set choices [lsort -real -index 0 $choices]
    foreach choice [lrange $choices 0 4] { puts $out "$unit $choice" }
    lassign [lindex $choices 0] cost deltas buffer gate_master
    apply_choice $unit $buffer $gate_master
    puts [format "gate: %s %s as %s with %s, arrival change %s ps slow/fast, cost %.2f" $label $unit \
      $buffer $gate_master $deltas $cost]
  }
  close $out
}

set vts {R L SL}
set gate_masters {}
foreach size {x4 x5 x6p67DC x8DC} {
  foreach vt $vts { lappend gate_masters ICG${size}_ASAP7_75t_$vt }
}
choose $gate_masters $estimated_arrival placement estimate

# enable slack
foreach gate $macro_gates {
  set name [lindex $gate 0]
  puts [format "gate: %s enable setup %.1f hold %.1f ps" $name \
    [get_property [get_pins $name/ENA] slack_max] [get_property [get_pins $name/ENA] slack_min]]
}

# worst enable
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -to [lmap gate $macro_gates { get_pins [lindex $gate 0]/ENA }] \
  -format full_clock_expanded -fields {cap slew fanout} -digits 1
stage_figures gated

# route
# Every net of a new cell is routed again. A buffer's new threshold voltage keeps its wires.
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name]} continue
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
puts "gate: [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
global_connect
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
check_placement -verbose

# threshold voltage on the routed wires
# A swap of threshold voltage keeps every pin, so the extracted wires hold for each choice, and the
# gates and buffers are tuned once more against A's extracted arrivals. The extracted wires are read
# back a corner each, as the sign-off reads them.
proc tune_routed {label} {
  global block corners units vts a_arrival
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/gated.spef
  foreach corner $corners {
    read_spef -corner $corner $::env(STAGE_DIR)/gated.spef
  }
  set sized {}
  dict for {unit gates} $units {
    set gate_master [[[$block findInst [lindex $gates 0 0]] getMaster] getName]
    dict set sized $unit [regsub {_[A-Z]+$} $gate_master ""]
  }
  set results {}
  foreach buffer $vts {
    foreach vt $vts {
      dict for {unit gates} $units {
        apply_choice $unit $buffer [dict get $sized $unit]_$vt
      }
      dict for {unit gates} $units {
        dict lappend results $unit [concat [window_cost $gates $a_arrival] $buffer [dict get $sized $unit]_$vt]
      }
    }
  }
  set out [open $::env(STAGE_DIR)/choices_$label.txt w]
  set chosen {}
  dict for {unit choices} $results {
    set choices [lsort -real -index 0 $choices]
    foreach choice [lrange $choices 0 4] { puts $out "$unit $choice" }
    lassign [lindex $choices 0] cost deltas buffer gate_master
    apply_choice $unit $buffer $gate_master
    dict set chosen $unit [lindex $choices 0]
    puts [format "gate: %s %s as %s with %s, arrival change %s ps slow/fast, cost %.2f" $label $unit \
      $buffer $gate_master $deltas $cost]
  }
  close $out
  return $chosen
}
set chosen [tune_routed routed]

# late macros
# The gate's delay and the long wire from the buffer leave some macros more than 8 ps late at the
# slow corner, even with the fastest cells. Such a macro's buffer moves to an earlier net of its own
# clock's tree within 10 um, a leaf net or one low in the tree, the one that brings the pin nearest
# its A arrival. The three top levels of the tree are not touched, because routing one of them again
# made every other macro on clk 3 to 5 ps later. Where no net serves, the buffer grows to BUFx12f if the sites
# beside it are free. The nets of a moved or grown buffer are routed again.
proc fits {inst master} {
  global block
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [expr {$x0 + [$master getWidth]}]
  set y1 [expr {$y0 + [$master getHeight]}]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      return 0
    }
  }
  return 1
}

proc earlier_tap {driver clock slow} {
  global block dbu
  lassign [[$driver findITerm A] getAvgXY] found x y
  set here [arrival [$driver getName]/A max]
  set best {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp "^clknet_(leaf|\[3-9\]|\[1-9\]\[0-9\])_.*_$clock\$" $name]} continue
    if {$clock eq "clk" && [string match *_gw_clk $name]} continue
    if {$name eq [[[$driver findITerm A] getNet] getName]} continue
    foreach iterm [sinks $net] {
      lassign [$iterm getAvgXY] found px py
      if {abs($px - $x) + abs($py - $y) > 10 * $dbu} continue
      set predicted [expr {$slow + [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] max] - $here}]
      if {$predicted < -25.0} continue
      if {$best eq {} || abs($predicted + 2.0) < abs([lindex $best 0] + 2.0)} { set best [list $predicted $net] }
    }
  }
  return $best
}

global_route -start_incremental
set rerouted {}
dict for {unit choice} $chosen {
  set slow [tcl::mathfunc::max {*}[lmap delta [lindex $choice 1] { lindex [split $delta /] 0 }]]
  if {$slow <= 8.0} continue
  set driver [$block findInst $unit]
  set leaf [[$driver findITerm A] getNet]
  set tap [earlier_tap $driver [lindex [dict get $units $unit] 0 5] $slow]
  if {$tap ne {} && abs([lindex $tap 0] + 2.0) < abs($slow + 2.0)} {
    lassign $tap predicted upper
    set input [$driver findITerm A]
    $input disconnect
    $input connect $upper
    lappend rerouted $leaf $upper [[$driver findITerm Y] getNet]
    puts [format "gate: %s moves from %s to %s, %.1f ps late predicted" $unit [$leaf getName] [$upper getName] $predicted]
  } elseif {[fits $driver [$db findMaster BUFx12f_ASAP7_75t_SL]]} {
    $driver swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL]
    lappend rerouted $leaf [[$driver findITerm Y] getNet]
    puts "gate: $unit grows to BUFx12f"
  }
}
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_late.rpt
if {[llength $rerouted]} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(STAGE_DIR)/route_late_drc.rpt -verbose 1
  tune_routed late
}

write_db $::env(STAGE_DIR)/gated.odb
write_def $::env(STAGE_DIR)/gated.def

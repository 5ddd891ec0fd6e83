source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]

# macro clock pins
# The tree builder puts the SRAMs on a macro tree of their own, balanced apart from the registers, and
# clocked them well before the flops that write them. Their clock pins are taken off the clock nets
# here and joined to the register tree once it stands.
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
      lappend macro_clock_pins $iterm $net
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] macro clock pins taken off the clock nets"

# tree
# The root and trunk are the larger LVT buffers, like the flops. A BUFx4 leaf gave 71 ps of slew at
# the typical corner, over sign-off's 60 ps, so the leaves are BUFx6f and up. The layout tool's own
# limits on skew and slew come in CTS_ARGS.
set tree_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} { set cts_args $::env(CTS_ARGS) }
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$cts_args

# macro clock pins on the tree
# Every SRAM input needs 50 ps of hold, and each SRAM clock pin loads its net with 25 fF. Each SRAM
# takes the nearest net of its own clock tree outside any clock gate, so that the pin hangs on a
# short wire. A net takes the pins of one macro only, while an unused one lies within twice the
# distance.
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
set trunks {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set root [tree_root $net]
  if {$root eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [lrange [$iterm getAvgXY] 1 2] }
  }
  if {[llength $loads]} { dict lappend trunks [$root getName] [list $net $loads] }
}
set macro_pins {}
foreach {iterm root} $macro_clock_pins {
  dict lappend macro_pins [list [$iterm getInst] [$root getName]] $iterm
}
set taken {}
dict for {key iterms} $macro_pins {
  lassign $key inst root
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set nearest {}
  foreach trunk [dict get $trunks $root] {
    lassign $trunk net loads
    set distance {}
    foreach place $loads {
      set d [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance eq {} || $d < $distance} { set distance $d }
    }
    lappend nearest [list $distance [expr {[$net getName] in $taken}] $net]
  }
  set nearest [lsort -real -index 0 $nearest]
  set choice [lindex $nearest 0]
  foreach candidate $nearest {
    if {[lindex $candidate 0] > 2 * [lindex $nearest 0 0]} break
    if {![lindex $candidate 1]} { set choice $candidate; break }
  }
  lassign $choice distance used net
  lappend taken [$net getName]
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "cts: %s on %s, %.1f um from its nearest load" [$inst getName] [$net getName] \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}]]

  # A delta FIFO's clock pins, hung 50 um from the leaf buffer, slowed the edges of that net's
  # registers to 87 ps at the typical corner, over the 60 ps allowed. Each macro therefore gets a
  # buffer of its own beside the leaf buffer, which drives the long wire.
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set pins [lmap iterm $iterms { get_pins "[$inst getName]/[[$iterm getMTerm] getName]" }]
  set index [llength $taken]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name macro_clock_$index -net_name macro_clock_$index
}

write_db $::env(STAGE_DIR)/tree.odb

# timing with the tree
# The port budgets count from the mean arrival at the registers, which only now is known, so the
# constraints are read again.
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages
set_propagated_clock [all_clocks]
free_scan_controls
estimate_parasitics -placement
stage_figures tree

# repair
# The HB delay cells are barred with the other small cells, and serve the hold of the SRAM inputs.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set repair_args {}
if {[info exists ::env(REPAIR_DESIGN_ARGS)]} { set repair_args $::env(REPAIR_DESIGN_ARGS) }
repair_design {*}$repair_args -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -setup_margin 20 -hold_margin 10
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
stage_figures cts

write_db $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def

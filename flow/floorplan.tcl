source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# core size
# The outline is frozen at the figures derived in the specification (Macro area and core): 637 rows
# of 4,778 sites. A netlist that needs more of that core than the stop no longer fits the frozen die.
set rows 637
set sites 4778
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
# the stop of each stepping, from the make settings
set utilization_stop $::env(UTILIZATION_STOP)
if {100 * $utilization > $utilization_stop} {
  error [format "the netlist needs %.1f%% of the frozen core, over %s%%, so it no longer fits the frozen die" [expr {100 * $utilization}] $utilization_stop]
}

# The margin is a whole number of rows, sites and M4 and M5 tracks.
set margin 2.16
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros by group
proc macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
      lappend found $name $inst
    }
  }
  if {![llength $found]} { error "no macro matches $pattern" }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] { lappend sorted [dict get $found $name] }
  return $sorted
}
set bitmaps [macros *u_ref_bitmap_*]
set class_key [macros *u_class_key/*]
set class_state [macros *u_class_state/*]
set in_fifo [macros *u_in_fifo/*]
set order_banks [macros *u_order_bank_*]
set level_banks [macros *u_level_bank_*]
set delta_fifos [macros *u_delta_fifo_*]
if {[llength $order_banks] != 8 || [llength $level_banks] != 4 || [llength $delta_fifos] != 4 || [llength $bitmaps] != 2} {
  error "the floorplan is drawn for 8 order banks, 4 level banks, 4 delta FIFOs and 2 bitmaps"
}

proc width {inst} { expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc height {inst} { expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Macro pins all lie on the left edge. A facing pair turns the left one MY, so that both pin edges
# border one channel, and a back gap is only the two halos.
set halo 2.0
set pin_channel 10.0
set back_gap [expr {2 * $halo}]
set least_logic_gap 8.0

# columns, west to east
set bitmap_width [width [lindex $bitmaps 0]]
set key_width [width $class_key]
set west_width [expr {max($bitmap_width, 2 * $key_width + $pin_channel)}]
set order_width [width [lindex $order_banks 0]]
set order_span [expr {4 * $order_width + 2 * $pin_channel + $back_gap}]
set level_width [width [lindex $level_banks 0]]
set level_span [expr {2 * $level_width + $pin_channel}]
set delta_width [width [lindex $delta_fifos 0]]
set fifo_width [width $in_fifo]
# The three logic gaps share what the macros leave: class shift, ingress and the gateway port west of
# the order banks, where the input FIFO also stands, the engines' spill east of them, and the level
# updater and delta emitter between the level banks and the delta FIFOs.
set spare [expr {$core_width - $west_width - $order_span - $level_span - $delta_width - $fifo_width - $back_gap}]
set logic_gap [expr {$spare / 3}]
if {$logic_gap < $least_logic_gap} {
  error [format "the macros leave logic gaps of %.1f um, under %.1f" $logic_gap $least_logic_gap]
}
set west_x $x0
set fifo_x [expr {$west_x + $west_width + $back_gap}]
set order_x [expr {$fifo_x + $fifo_width + $logic_gap}]
set level_x [expr {$order_x + $order_span + $logic_gap}]
set delta_x [expr {$x1 - $delta_width}]

# rows, south to north
set order_height [height [lindex $order_banks 0]]
set bitmap_height [height [lindex $bitmaps 0]]
set key_height [height $class_key]
set delta_height [height [lindex $delta_fifos 0]]
set band [expr {$core_height - 2 * $order_height}]
set west_gap [expr {$core_height - 2 * $bitmap_height - $back_gap - $key_height}]
if {$band < $least_logic_gap || $west_gap < $least_logic_gap} {
  error [format "the core leaves %.1f um between the order bank rows and %.1f um in the west strip" $band $west_gap]
}

# Positions are rounded to whole sites and rows, down for macros that stand against the north or
# east edge of the core. place_macro then puts the pins on their tracks.
proc snap {value origin step up} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$up ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  format %.3f [expr {$origin + $steps * $step}]
}
proc place {inst x y orientation {up 1}} {
  global x0 y0 site_width row_height
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [snap $x $x0 $site_width $up] [snap $y $y0 $row_height $up]]
}

# west strip: bitmaps near the west pins, class key and state facing each other below them
place [lindex $bitmaps 0] $west_x [expr {$y1 - $bitmap_height}] MY 0
place [lindex $bitmaps 1] $west_x [expr {$y1 - 2 * $bitmap_height - $back_gap}] MY 0
place $class_key $west_x $y0 MY
place $class_state [expr {$west_x + $key_width + $pin_channel}] $y0 R0

# south-west: input FIFO beside the ord_ pins, facing the gateway port and ingress
place $in_fifo $fifo_x $y0 MY

# centre: order banks in two rows of two facing pairs, with the south row flipped so that its
# read data pins also lie toward the engines between the rows
set columns [list $order_x [expr {$order_x + $order_width + $pin_channel}] \
  [expr {$order_x + 2 * $order_width + $pin_channel + $back_gap}] \
  [expr {$order_x + 3 * $order_width + 2 * $pin_channel + $back_gap}]]
foreach bank [lrange $order_banks 0 3] x $columns orientation {MY R0 MY R0} {
  place $bank $x [expr {$y1 - $order_height}] $orientation 0
}
foreach bank [lrange $order_banks 4 7] x $columns orientation {R180 MX R180 MX} {
  place $bank $x $y0 $orientation
}

# east-centre: level banks as a north and a south facing pair, the level updater between them
set columns [list $level_x [expr {$level_x + $level_width + $pin_channel}]]
foreach bank [lrange $level_banks 0 1] x $columns orientation {MY R0} {
  place $bank $x [expr {$y1 - $order_height}] $orientation 0
}
foreach bank [lrange $level_banks 2 3] x $columns orientation {R180 MX} {
  place $bank $x $y0 $orientation
}

# east strip: delta FIFOs in a column at the east pins, facing the delta emitter
set delta_gap [expr {($core_height - 4 * $delta_height) / 4}]
foreach fifo $delta_fifos slot {0 1 2 3} {
  place $fifo $delta_x [expr {$y0 + $delta_gap / 2 + $slot * ($delta_height + $delta_gap)}] R0 0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} { error "macro [$inst getName] has no place in the floorplan" }
    $inst setPlacementStatus FIRM
  }
}

# The placer keeps the pin channels of the facing pairs half free, for the read and write buses and
# the hold buffers on the SRAM inputs. The blockage stops short of the end caps at the row ends.
set end_cap 0.5
foreach {left right} [concat $class_key $class_state [lrange $order_banks 0 3] [lrange $order_banks 4 7] $level_banks] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  create_blockage -max_density 50 -region [list \
    [expr {double([$left_box xMax]) / $dbu + $halo + $end_cap}] [expr {double([$left_box yMin]) / $dbu}] \
    [expr {double([$right_box xMin]) / $dbu - $halo - $end_cap}] [expr {double([$left_box yMax]) / $dbu}]]
}

# pins
# Macros line the west and east edges, so those pins are on M6, which crosses them. The north and
# south pins are on M5.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}
set_io_pin_constraint -region left:* -pin_names [port_names {clk rst_n bbo_* exe_*}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {gw_clk gw_rst_n ord_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {delta_*}]
set_io_pin_constraint -region top:* -pin_names [port_names {scan_en scan_mode}]
# The scan ports stand above the strips that their chains take: chain 15 of gw_clk at the west end,
# then chains 0 to 14 of clk. scan.tcl cuts the strips in the same order.
set pitch [expr {$core_width / 16}]
set slot 0
foreach chain $scan::strip_order {
  set x [expr {$x0 + ($slot + 0.35) * $pitch}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [format %.3f $x] [expr {$y1 + $margin}]] -force_to_die_boundary
  set x [expr {$x0 + ($slot + 0.65) * $pitch}]
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [format %.3f $x] [expr {$y1 + $margin}]] -force_to_die_boundary
  incr slot
}
# A netlist of other logic laid out in the frozen slot takes every signal pin from the PINS section
# of the slot's floorplan (PIN_DEF), because pins placed from its own connectivity would move.
if {[info exists ::env(PIN_DEF)]} {
  set tech [[ord::get_db] getTech]
  set pin_file [open $::env(PIN_DEF)]
  set name {}
  set copied 0
  foreach line [split [read $pin_file] \n] {
    if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
      if {[string match {*+ SPECIAL*} $line]} { set name {} }
      continue
    }
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} continue
    if {$name eq {} || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> status x y]} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "the pin $name of $::env(PIN_DEF) is not a port of this netlist" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    # the database takes FIRM for what DEF writes as FIXED
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr copied
    set name {}
  }
  close $pin_file
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { error "the port [$bterm getName] has no pin in $::env(PIN_DEF)" }
  }
  puts "pins: $copied copied from $::env(PIN_DEF)"
} else {
  place_pins -hor_layers M6 -ver_layers M5
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# scan flops
scan::swap
# the scan flops are new instances, and the exceptions that named the old ones are read again
read_sdc $::env(SDC_FILE)

source [file dirname [info script]]/pdn.tcl

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def

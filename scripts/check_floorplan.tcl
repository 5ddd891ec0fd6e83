set failures 0
proc result {passed name figure} {
  global failures
  if {!$passed} { incr failures }
  puts [format "%s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc plain {name} { string map {\\ {}} $name }
proc examples {names} { expr {[llength $names] ? " ([join [lrange $names 0 2] ", "][expr {[llength $names] > 3 ? ", ..." : ""}])" : ""} }

# flow settings
# A setting that cannot be found stops the check, because the figures below are judged by it.
proc setting {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} { error "no line of $file matches {$pattern}" }
  return $value
}
set flow [file normalize [file join [file dirname [info script]] .. flow]]
set rows [setting $flow/floorplan.tcl {^set rows ([0-9]+)$}]
set sites [setting $flow/floorplan.tcl {^set sites ([0-9]+)$}]
set halo [setting $flow/floorplan.tcl {^set halo ([0-9.]+)$}]
set channel [setting $flow/floorplan.tcl {^set pin_channel ([0-9.]+)$}]
set signal_layers [setting $flow/place.tcl {set_routing_layers -signal (M[0-9]-M[0-9])}]

# design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# die and core
foreach {name box} [list die $die core $core] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  result [expr {abs($ratio / 1.5 - 1) <= 0.01}] $name \
    [format "%.3f x %.3f um, ratio %.4f (3:2 within 1%%)" [um [$box dx]] [um [$box dy]] $ratio]
}

# cells by kind
set macros {}
set cells {}
set area [dict create cells 0.0 taps 0.0 macros 0.0 scan_swap 0.0 repair 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    dict set area macros [expr {[dict get $area macros] + $size}]
    continue
  }
  lappend cells $inst
  if {[string match TAPCELL* [$master getName]]} {
    dict set area taps [expr {[dict get $area taps] + $size}]
  } else {
    dict set area cells [expr {[dict get $area cells] + $size}]
  }
  if {[$inst getSourceType] eq "TIMING"} {
    dict set area repair [expr {[dict get $area repair] + $size}]
  }
  if {[regexp {^SDF([HL])(x[0-9]+_.*)$} [$master getName] -> edge rest]} {
    set twin [[ord::get_db] findMaster DFF${edge}QN$rest]
    if {$twin eq "NULL"} { set twin [[ord::get_db] findMaster DFF${edge}Q$rest] }
    if {$twin eq "NULL"} { error "[$master getName] has no plain twin" }
    dict set area scan_swap [expr {[dict get $area scan_swap] + $size - [um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
}

# utilization
# The frozen core was sized once from the synthesized netlist at 56%, so the taps, the growth of the
# scan swap and the cells of placement repair (source TIMING) are taken off before the figure is held
# to it and to the stepping's floorplan stop. A miss of the 56% passes only with its row, and its
# reason, under starting_utilization in signoff/pending.
proc pending_row {name} {
  set handle [open [file join [file dirname [info script]] .. signoff pending]]
  set text [read $handle]
  close $handle
  return [regexp -line "^$name\\s+\\S" $text]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {100 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]
set sized [expr {100 * ([dict get $area cells] - [dict get $area scan_swap] - [dict get $area repair] + [dict get $area macros]) / $core_area}]
result [expr {$sized <= $::env(UTILIZATION_STOP)}] utilization_stop \
  [format "%.2f%% as sized, at most %s in the frozen core" $sized $::env(UTILIZATION_STOP)]
set on_target [expr {abs($sized - 56) <= 0.5}]
set listed [pending_row starting_utilization]
result [expr {$on_target || $listed}] utilization \
  [format "%.2f%% as sized (target 56 +-0.5%s), %.1f%% placed with taps, scan swap and repair" $sized \
    [expr {$on_target ? "" : ($listed ? ", missed and listed in signoff/pending" : ", missed")}] $placed]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set frozen [expr {[$core dx] == $sites * [$site getWidth] && [$core dy] == $rows * [$site getHeight]}]
result $frozen outline [format "core %.3f x %.3f um, frozen at %d rows of %d sites" [um [$core dx]] [um [$core dy]] $rows $sites]

# macros by group
set groups {
  order_bank  8 *u_order_bank_*/u_macro
  class       2 {*u_class_key/u_macro *u_class_state/u_macro}
  level_bank  4 *u_level_bank_*/u_macro
  bitmap      2 *u_ref_bitmap_*/u_macro
  in_fifo     1 *u_in_fifo/u_macro
  delta_fifo  4 *u_delta_fifo_*/u_macro
}
set counts {}
foreach inst $macros {
  set group ""
  foreach {name count patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern [plain [$inst getName]]]} { set group $name }
    }
  }
  set group_of($inst) $group
  dict incr counts $group
}
set expected {}
foreach {name count patterns} $groups { dict set expected $name $count }
result [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $expected]}] macros "[llength $macros] found: [lsort -stride 2 $counts]"
if {![llength $macros]} { error "no macro found in $::env(DEF_FILE)" }

# pin edge and read-data end of each macro, from its placed pins
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x 0.0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {[$pin_box xMin] + [$pin_box xMax]}]
    if {[$iterm isOutputSignal]} { lappend outputs [expr {[$pin_box yMin] + [$pin_box yMax]}] }
  }
  set pins_east($inst) [expr {$pin_x > [$box xMin] + [$box xMax]}]
  set reads_north($inst) [expr {[tcl::mathfunc::max {*}$outputs] > [$box yMin] + [$box yMax]}]
}

# macros in the core, apart and upright
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[plain [$inst getName]] leaves the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend problems "[plain [$inst getName]] is turned [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[plain [$inst getName]] is not fixed" }
}
result [expr {![llength $problems]}] macro_placement [expr {[llength $problems] ? [join $problems ", "] : "[llength $macros] inside the core, upright, fixed"}]

# keep-out
set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
set cell_boxes [lmap cell $cells { set box [$cell getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cell }]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  foreach cell_box $cell_boxes {
    lassign $cell_box cell_x0 cell_y0 cell_x1 cell_y1 cell
    if {$cell_x0 < $x1 && $x0 < $cell_x1 && $cell_y0 < $y1 && $y0 < $cell_y1} {
      lappend intruders "[plain [$cell getName]] in the keep-out of [plain [$inst getName]]"
    }
  }
}
result [expr {![llength $intruders]}] keep_out \
  "[llength $intruders] standard cells within $halo um of a macro[examples $intruders]"

# pin channels
# Positions are snapped to whole sites, so a channel may come out one site narrower than set.
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set channel_dbu [expr {round($channel * [$block getDbUnitsPerMicron]) - $site_dbu}]
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  if {$pins_east($inst)} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $channel_dbu}]
  } else {
    set x0 [expr {[$box xMin] - $channel_dbu}]
    set x1 [$box xMin]
  }
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    lappend blocked "[plain [$inst getName]] faces the core edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      set gap [expr {$pins_east($inst) ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
      lappend blocked [format "%s faces %s at %.2f um" [plain [$inst getName]] [plain [$other getName]] [um $gap]]
    }
  }
}
result [expr {![llength $blocked]}] pin_channels [expr {[llength $blocked] ? [join $blocked ", "] : "every pin edge faces $channel um of channel or logic"}]

# orientation by region
# The order and level banks stand in a north and a south row, and each row turns its read-data end
# (the lower end of the pin edge in the LEF) toward the engines between the rows. Every other macro
# keeps the LEF's vertical order. Order banks, level banks and the class pair face a partner of
# their own group across the channel.
set core_middle [expr {[$core yMin] + [$core yMax]}]
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  set group $group_of($inst)
  set north [expr {[$box yMin] + [$box yMax] > $core_middle}]
  set toward_middle [expr {$reads_north($inst) != $north}]
  if {$group in {order_bank level_bank} ? !$toward_middle : $reads_north($inst)} {
    lappend wrong "[plain [$inst getName]] [$inst getOrient] has its read data [expr {$reads_north($inst) ? "north" : "south"}]"
  }
  if {$group ni {order_bank level_bank class}} continue
  set partner ""
  set nearest ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} continue
    set gap [expr {$pins_east($inst) ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
      set nearest $gap
      set partner $other
    }
  }
  if {$partner eq "" || $group_of($partner) ne $group || $pins_east($partner) == $pins_east($inst)} {
    lappend wrong "[plain [$inst getName]] [$inst getOrient] has no partner facing it"
  }
}
result [expr {![llength $wrong]}] orientation [expr {[llength $wrong] ? [join $wrong ", "] : "rows turn read data to the middle, pairs face each other"}]

# regions, west to east
proc span {group edge} {
  global macros group_of
  set values {}
  foreach inst $macros {
    if {$group_of($inst) eq $group} { lappend values [[$inst getBBox] $edge] }
  }
  return [expr {$edge in {xMin yMin} ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}
set order {{bitmap class} in_fifo order_bank level_bank delta_fifo}
set misplaced {}
for {set index 1} {$index < [llength $order]} {incr index} {
  foreach west [lindex $order [expr {$index - 1}]] {
    foreach east [lindex $order $index] {
      if {[span $west xMax] > [span $east xMin]} { lappend misplaced "$west reaches past $east" }
    }
  }
}
if {[span bitmap yMin] < [span class yMax]} { lappend misplaced "bitmaps not above the class pair" }
if {[span in_fifo yMax] > ([$core yMin] + [$core yMax]) / 2} { lappend misplaced "input FIFO not in the south half" }
result [expr {![llength $misplaced]}] regions [expr {[llength $misplaced] ? [join $misplaced ", "] : "west strip, south-west, centre, east-centre, east strip"}]

# pins by side
set sides {
  west  {clk rst_n bbo_* exe_*}
  south {gw_clk gw_rst_n ord_*}
  east  {delta_*}
  north {scan_*}
}
set misplaced {}
set high {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set side $edge }
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {![llength $boxes]} { lappend misplaced "$name has no pin" }
  foreach box $boxes {
    set at [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    if {$at ne $side} { lappend misplaced "$name on $at" }
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level < 1 || $level > 7} { lappend high "$name on [[$box getTechLayer] getName]" }
  }
  incr pins
}
result [expr {![llength $misplaced]}] pin_sides [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "$pins signal pins on their edges"}]

# routing layers
# Signal wires are read segment by segment, and only a routed database has any.
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set level [[$decoder getLayer] getRoutingLevel]
      if {$level < 1 || $level > 7} { lappend high "[plain [$net getName]] on [[$decoder getLayer] getName]" }
    }
  }
}
lassign [split $signal_layers -] lowest highest
if {[string range $lowest 1 end] < 1 || [string range $highest 1 end] > 7} { lappend high "flow routes signals on $signal_layers" }
result [expr {![llength $high]}] signal_layers [expr {[llength $high] ? [join [lrange [lsort -unique $high] 0 9] ", "] : "pins and $routed routed nets on M1 to M7, flow $signal_layers"}]

# supply nets and straps
# The M1 and M2 rails follow the rows, and only vias and their landing patches lie between M2 and M8.
set supply {}
set strap_counts {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend supply "$name missing"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  if {$pin_layers ne "M9"} { lappend supply "$name block pins on {$pin_layers}" }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set shape [$box getWireShapeType]
      if {$shape eq "FOLLOWPIN" ? $layer ni {M1 M2} : ($shape ne "DRCFILL" && $layer ni {M8 M9})} {
        lappend supply "$name $shape on $layer"
      } elseif {$shape eq "STRIPE"} {
        dict incr straps $layer
      }
    }
  }
  if {![dict size $straps]} { lappend supply "$name has no straps" }
  lappend strap_counts "$name [join [lmap {layer count} [lsort -stride 2 $straps] { list $count on $layer }] {, }]"
}
result [expr {![llength $supply]}] supply [expr {[llength $supply] ? [join [lrange [lsort -unique $supply] 0 9] ", "] : "M9 block pins and straps, [join $strap_counts {; }]"}]

# scan: cells reached from a net through buffers and inverters, with the inversions on the way
proc loads {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[loads $output [expr {$inversions + [string match *INV $kind]}]] }
    } else {
      lappend found [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list $bterm $inversions] }
  }
  return $found
}

# the net behind a net through buffers, inverters and clock gates
proc upstream {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [[$inst findITerm CLK] getNet] }
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} { return [[$inst findITerm A] getNet] }
  return NULL
}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set net [upstream $net]
  }
  return ""
}

# flops
set scan_flops {}
set async_flops {}
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
    set clock($inst) [clock_of $inst]
  } elseif {[regexp {^DFF.*ASR} $master]} {
    lappend async_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain_flops $inst
  }
}
if {![llength $scan_flops]} { error "no scan flop found in $::env(DEF_FILE)" }

# A synchronizer's first stage is the first register of sync_2ff, or any flop whose D comes from a
# flop of the other clock.
proc first_stage {inst} {
  global clock
  if {[regexp {/stage1(\[[0-9]+\])?(\$.*)?$} [plain [$inst getName]]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[info exists clock($source)]} { return [expr {$clock($source) ne $clock($inst)}] }
    set net [upstream $net]
  }
  return 0
}

# chains traced from scan_in to scan_out
set chain_clocks {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} gw_clk {15}}
set broken {}
set lengths {}
foreach {chain_clock numbers} $chain_clocks {
  foreach number $numbers {
    set port [$block findBTerm "scan_in\[$number\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set chain {}
    set inversions 0
    while {$net ne "NULL"} {
      set next {}
      foreach load [loads $net $inversions] {
        lassign $load term term_inversions
        if {[string match *dbBTerm* $term] ? [string match scan_out* [$term getName]] : [[$term getMTerm] getName] eq "SI"} {
          lappend next $load
        }
      }
      if {[llength $next] != 1} {
        lappend broken "chain $number [expr {[llength $next] ? "forks" : "stops"}] after [llength $chain] flops"
        break
      }
      lassign [lindex $next 0] term inversions
      if {[string match *dbBTerm* $term]} {
        if {[$term getName] ne "scan_out\[$number\]"} { lappend broken "chain $number ends at [$term getName]" }
        if {[llength $chain] && [first_stage [lindex $chain end]]} {
          lappend broken "chain $number ends on the first stage [plain [[lindex $chain end] getName]]"
        }
        break
      }
      set flop [$term getInst]
      if {[info exists chain_of($flop)]} {
        lappend broken "chain $number meets [plain [$flop getName]] of chain $chain_of($flop)"
        break
      }
      set chain_of($flop) $number
      set polarity($flop) [expr {$inversions % 2}]
      if {$clock($flop) ne $chain_clock} {
        lappend broken "chain $number holds [plain [$flop getName]] on '$clock($flop)'"
      }
      lappend chain $flop
      set net [[$flop findITerm QN] getNet]
      incr inversions
    }
    if {$net eq "NULL"} { lappend broken "chain $number is not connected after [llength $chain] flops" }
    set chains($number) $chain
    dict lappend lengths $chain_clock [llength $chain]
  }
}
result [expr {![llength $broken]}] scan_chains [expr {[llength $broken] ? [join [lrange $broken 0 9] ", "] : "16 chains, 0 to 14 on clk, 15 on gw_clk, none ends on a first stage"}]

# membership
set outside {}
foreach inst $scan_flops {
  if {![info exists chain_of($inst)]} { lappend outside [plain [$inst getName]] }
}
result [expr {![llength $outside] && ![llength $plain_flops]}] scan_membership \
  "[llength $scan_flops] scan flops, [llength $outside] in no chain[examples $outside], [llength $plain_flops] flops without scan[examples [lmap inst $plain_flops { plain [$inst getName] }]]"
set in_chains {}
foreach inst $async_flops {
  if {[info exists chain_of($inst)]} { lappend in_chains [plain [$inst getName]] }
}
result [expr {[llength $async_flops] && ![llength $in_chains]}] reset_sync \
  "[llength $async_flops] asynchronous reset flops, [llength $in_chains] in a chain"

# balance
# Shift time follows the longest chain. The flow cuts the clk flops into equal shares, so a spread
# over 5% means that the cut went wrong, and the gw_clk chain must not set the shift time.
set clk_lengths [dict get $lengths clk]
set longest [tcl::mathfunc::max {*}$clk_lengths]
set shortest [tcl::mathfunc::min {*}$clk_lengths]
set gw_length [dict get $lengths gw_clk]
result [expr {$shortest > 0 && double($longest) / $shortest <= 1.05 && $gw_length <= $longest}] scan_balance \
  [format "clk chains %d to %d flops (ratio %.3f, at most 1.05), gw_clk chain %d" $shortest $longest \
    [expr {$shortest ? double($longest) / $shortest : 0}] $gw_length]

# chain file of the flow
set handle [open $::env(SCAN_CHAINS)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[lindex $lines 0] ne "chain\tindex\tclock\tpolarity\tinstance"} { error "$::env(SCAN_CHAINS) has no header" }
set differences {}
set listed 0
foreach line [lrange $lines 1 end] {
  if {![regexp {^([0-9]+)\t([0-9]+)\t(\S+)\t([01])\t(\S+)$} $line -> number index line_clock line_polarity name]} {
    error "unparsed line in $::env(SCAN_CHAINS): $line"
  }
  incr listed
  set flop [lindex $chains($number) $index]
  if {$flop eq "" || [plain [$flop getName]] ne $name || $clock($flop) ne $line_clock || $polarity($flop) != $line_polarity} {
    lappend differences "chain $number index $index"
  }
}
result [expr {![llength $differences] && $listed == [llength $scan_flops]}] scan_file \
  "$listed flops listed in the flow's chain file, [llength $differences] differ from the netlist[examples $differences]"

# scan enable
array set enabled {}
foreach load [loads [[$block findBTerm scan_en] getNet]] {
  lassign $load term inversions
  if {[string match *dbITerm* $term] && [[$term getMTerm] getName] eq "SE" && $inversions % 2 == 0} { set enabled([$term getInst]) 1 }
}
set gates {}
foreach inst $cells {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set missing {}
foreach inst [concat $scan_flops $gates] {
  if {![info exists enabled($inst)]} { lappend missing [plain [$inst getName]] }
}
result [expr {![llength $missing]}] scan_enable \
  "[llength $scan_flops] scan flops and [llength $gates] clock gates, [llength $missing] SE pins not reached[examples $missing]"

puts "checks: $failures failed"
exit [expr {$failures ? 1 : 0}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# M9 strap places
# The M1 rails carry the current of their row to the nearest M9 strap of their net, and their drop
# grows with the square of that distance. In the dense logic between the order bank rows, straps of
# each net 27 um apart left about 50 mV of drop at the default activity, and 13.5 um still about
# 20 mV, against 14 mV (2% of 0.7 V), so they stand 9 um apart. They are 0.8 um wide to keep the
# via stacks under them from taking more of the signal tracks. A place is the left edge of a strap.
set strap_width 0.8
set strap_pitch 9.0
# The layout tool drops or moves a strap that stands about 2 um or less from one of the other net.
set strap_gap 2.2
# pdngen takes an offset as the centre of a strap, but wants a whole width past it inside the core.
set last_place [expr {$core_x1 - 1.5 * $strap_width}]

# macros and row pieces
# A strap reaches the supply pins of a macro only where it lies wholly over them, and they stop
# 0.1 um short of the macro's sides.
set pin_inset 0.1
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_spans [list [expr {double([$box xMin]) / $dbu + $pin_inset}] [expr {double([$box xMax]) / $dbu - $pin_inset}]]
  }
}
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set pieces [lsort -unique $pieces]

# regular straps
# A strap across the side of a macro gets no vias to its pins there, so it moves the least way to
# lie wholly over the pins. Moved out of the macro it would stand in the pin channel beside it.
set straps {}
for {set x [expr {$core_x0 + 3.0}]} {$x <= $last_place} {set x [expr {$x + $strap_pitch / 2}]} {
  set place $x
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach span $macro_spans {
      lassign $span left right
      set inside [expr {$place >= $left - 1e-6 && $place + $strap_width <= $right + 1e-6}]
      set apart [expr {$place + $strap_width <= $left - $pin_inset || $place >= $right + $pin_inset}]
      if {$inside || $apart} continue
      set places [list $left [expr {$right - $strap_width}]]
      if {$right - $left < 2 * $strap_width} {
        set places [list [expr {$left - $pin_inset - $strap_width}] [expr {$right + $pin_inset}]]
      }
      set best {}
      foreach candidate $places {
        if {$candidate < $core_x0 || $candidate > $last_place} continue
        if {$best eq {} || abs($candidate - $place) < abs($best - $place)} { set best $candidate }
      }
      set place $best
      set moved 1
    }
    if {!$moved} break
  }
  lappend straps [list $place [expr {[llength $straps] % 2 ? "VSS" : "VDD"}]]
}

# The first place that lacks a strap of a net, as the net, the span that a new strap must cross and
# how far. Each macro needs a strap of each net over its pins. A strap joins a rail where it
# overlaps it by 0.6 um, which leaves room for vias, and a row piece no longer than the pitch needs
# one of each net. On a longer piece a rail may run at most 30% over the pitch between two straps,
# and past the last one at most half the pitch, because a rail fed from one side drops four times
# as much over a run. With 25% over the pitch, one core width left the straps going round in circles.
proc first_need {} {
  global straps pieces macro_spans strap_width strap_pitch
  foreach net {VDD VSS} {
    set places {}
    foreach strap $straps {
      if {[lindex $strap 1] eq $net} { lappend places [lindex $strap 0] }
    }
    set places [lsort -real $places]
    foreach span $macro_spans {
      lassign $span left right
      set over 0
      foreach x $places {
        if {$x >= $left - 1e-6 && $x + $strap_width <= $right + 1e-6} { set over 1 }
      }
      if {!$over} { return [list $net $left $right $strap_width] }
    }
    foreach piece $pieces {
      lassign $piece left right
      set centres {}
      foreach x $places {
        if {min($x + $strap_width, $right) - max($x, $left) >= 0.6 - 1e-6} { lappend centres [expr {$x + $strap_width / 2}] }
      }
      if {![llength $centres]} { return [list $net $left $right 0.6] }
      if {$right - $left <= $strap_pitch} continue
      if {[lindex $centres 0] - $left > $strap_pitch / 2} {
        return [list $net $left [expr {$left + $strap_pitch / 2}] 0.6]
      }
      if {$right - [lindex $centres end] > $strap_pitch / 2} {
        return [list $net [expr {$right - $strap_pitch / 2}] $right 0.6]
      }
      foreach first [lrange $centres 0 end-1] next [lrange $centres 1 end] {
        if {$next - $first > 1.3 * $strap_pitch} { return [list $net $first $next $strap_width] }
      }
    }
  }
  return {}
}

# The free place nearest the middle of a span for straps of these nets side by side, none across
# the side of a macro. Straps of one net keep only 1 um, over the 0.5 um that M9 asks beside a long
# run of this width.
set same_net_gap 1.0
proc free_place {left right overlap nets} {
  global straps strap_width strap_gap same_net_gap core_x0 last_place macro_spans pin_inset
  set step [expr {$strap_width + $strap_gap}]
  set group [expr {[llength $nets] * $step - $strap_gap}]
  set best {}
  for {set x [expr {$left + $overlap - $strap_width}]} {$x + $group <= $right + $strap_width - $overlap + 1e-6} {set x [expr {$x + 0.08}]} {
    if {$x < $core_x0 || $x + $group - $strap_width > $last_place} continue
    set free 1
    foreach net $nets offset [lsearch -all $nets *] {
      set place [expr {$x + $offset * $step}]
      foreach span $macro_spans {
        lassign $span pins_left pins_right
        set inside [expr {$place >= $pins_left - 1e-6 && $place + $strap_width <= $pins_right + 1e-6}]
        set apart [expr {$place + $strap_width <= $pins_left - $pin_inset || $place >= $pins_right + $pin_inset}]
        if {!$inside && !$apart} { set free 0 }
      }
      foreach strap $straps {
        lassign $strap other other_net
        set gap [expr {$other_net eq $net ? $same_net_gap : $strap_gap}]
        if {$place < $other + $strap_width + $gap && $other < $place + $strap_width + $gap} { set free 0 }
      }
    }
    set distance [expr {abs($x + $group / 2 - ($left + $right) / 2)}]
    if {$free && ($best eq {} || $distance < [lindex $best 1])} { set best [list $x $distance] }
  }
  return [lindex $best 0]
}

# added straps
# Where the straps nearby leave no room, both nets are placed anew in place of all but those of the
# same net that already cross the span.
for {set step 0} {$step < 400} {incr step} {
  set need [first_need]
  if {![llength $need]} break
  lassign $need net left right overlap
  set x [free_place $left $right $overlap [list $net]]
  if {$x ne {}} {
    lappend straps [list $x $net]
    continue
  }
  set kept {}
  foreach strap $straps {
    lassign $strap other other_net
    set near [expr {$other + $strap_width > $left - $strap_gap && $other < $right + $strap_gap}]
    set joins [expr {min($other + $strap_width, $right) - max($other, $left) >= $overlap - 1e-6}]
    if {!$near || ($other_net eq $net && $joins)} { lappend kept $strap }
  }
  set straps $kept
  set nets [list $net [expr {$net eq "VDD" ? "VSS" : "VDD"}]]
  set x [free_place $left $right $overlap $nets]
  if {$x eq {}} { error [format "no room for M9 straps over %.2f to %.2f um" $left $right] }
  foreach net $nets {
    lappend straps [list $x $net]
    set x [expr {$x + $strap_width + $strap_gap}]
  }
}
if {[llength [first_need]]} { error "the M9 straps leave [first_need] unserved" }
set straps [lsort -real -index 0 $straps]
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  set gap [expr {[lindex $left 1] eq [lindex $right 1] ? $same_net_gap : $strap_gap}]
  if {[lindex $right 0] - [lindex $left 0] - $strap_width < $gap - 1e-6} {
    error [format "M9 straps at %.2f and %.2f um stand too close" [lindex $left 0] [lindex $right 0]]
  }
}

# M8 strap places
# An M8 strap lies midway between a rail of its own net and the next rail of the other net. pdngen
# joins no rail to an M9 strap through an M8 strap of the same net that lies over it, and a rail
# left so is a channel that it cannot repair. Between the rails the strap must clear the via stacks
# of both, whose M8 pads stand 0.04 um to either side of the rail, so it is 0.08 um wide. Over the
# macros their own grids take the place of the core grid, so pdngen trims the M8 straps there to the
# runs between macros.
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set vdd_on_top [expr {[[[$tap findMTerm VDD] getBBox] yMin] > [$tap getHeight] / 2}]
set rails {VDD {} VSS {}}
foreach row [$block getRows] {
  set box [$row getBBox]
  set flipped [expr {[$row getOrient] in {MX R180}}]
  set top [expr {double([$box yMax]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  if {$vdd_on_top != $flipped} {
    dict lappend rails VDD $top
    dict lappend rails VSS $bottom
  } else {
    dict lappend rails VDD $bottom
    dict lappend rails VSS $top
  }
}
set row_height [expr {double([[[lindex [$block getRows] 0] getBBox] dy]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set m8_width 0.08
set m8_pitch 27.0
set m8_straps {}
for {set y [expr {$core_y0 + 6.0}]} {$y < $core_y1 - 6.0} {set y [expr {$y + $m8_pitch / 2}]} {
  set net [expr {[llength $m8_straps] % 2 ? "VSS" : "VDD"}]
  set nearest {}
  foreach rail [lsort -real -unique [dict get $rails $net]] {
    if {$nearest eq {} || abs($rail - $y) < abs($nearest - $y)} { set nearest $rail }
  }
  lappend m8_straps [list [expr {$nearest + $row_height / 2}] $net]
}
puts "pdn: [llength $straps] M9 straps, [llength $m8_straps] M8 straps"

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
# M2 rails lie over the M1 rails, as in the kit's own grid, so that every V1 of a rail has an M2
# end cap. With the stacks rising from M1 alone, signal vias at their ends broke the V1 corner rule.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# offsets give the centre of a strap
foreach strap $m8_straps {
  lassign $strap y net
  add_pdn_stripe -grid core -layer M8 -nets $net -width $m8_width -pitch $m8_pitch -number_of_straps 1 \
    -offset [format %.3f [expr {$y - $core_y0}]]
}
foreach strap $straps {
  lassign $strap x net
  add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width -pitch $strap_pitch -number_of_straps 1 \
    -offset [format %.3f [expr {$x + $strap_width / 2 - $core_x0}]]
}
# Vias at a pitch under 0.114 um on V8 break the deck's rules, and the pitch serves the lower cuts.
# The vertical layers of a stack take the width of its cut columns, and the deck bars widths over
# 0.48 um on M5 and 0.64 um on M7 and even multiples of their minimum width. Six columns gave M7
# 0.716 um and five gave M5 0.480 um, so the stacks take four (M5 0.366 um, M7 0.488 um).
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# register file supply pins
# A register file draws about 5 mW through 18 VDD and 18 VSS pin stripes on M4, 0.096 um wide and
# 8.2 um long, and one M9 strap of a net over it fed them at one point each through stacks with a
# single V5 cut. The drop split about evenly between the stacks and the stripes, 15 mV in all. An M8
# strap over each stripe, joined to every M9 strap of its net that crosses it and down to the stripe
# by three stacks along its length, gives each stripe three feeds in parallel. pdngen makes the
# stack in the middle of the overlap, and copies of it stand 2 um to either side.
set regfile [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_height [expr {double([$regfile getHeight]) / $dbu}]
set regfile_strap 0.36
define_pdn_grid -name regfiles -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
foreach net {VDD VSS} {
  foreach mpin [[$regfile findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      # pdngen wants the strap and a spacing of 0.04 um above the centre inside the macro
      set width [expr {min($regfile_strap, floor(($regfile_height - $centre - 0.04) / 0.08) * 0.08 + 0.04)}]
      add_pdn_stripe -grid regfiles -layer M8 -nets $net -width [format %.2f $width] -pitch 1.536 -number_of_straps 1 \
        -offset [format %.3f $centre]
    }
  }
}
add_pdn_connect -grid regfiles -layers {M4 M8} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid regfiles -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins, joined to the M9 straps that cross them
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns 4

pdngen

# stacks along the register file straps
# The stack that pdngen made in the middle of each strap is copied with its M5 and M6 pads and their
# shape types, all but the V8 array, which only the M9 crossings have.
set stack_offsets {-2.0 2.0}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $regfile} continue
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach net {VDD VSS} {
    set swires [[$block findNet $net] getSWires]
    set tops {}
    foreach swire $swires {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || ![string match via7_8_* [[$sbox getBlockVia] getName]]} continue
        lassign [$sbox getViaXY] x y
        if {abs($x - $middle) <= 1 && $y > [$box yMin] && $y < [$box yMax]} { lappend tops [list $x $y] }
      }
    }
    foreach top $tops {
      lassign $top x y
      foreach swire $swires {
        set shapes {}
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [string match via8_9_* [$via getName]]} continue
            lassign [$sbox getViaXY] via_x via_y
            if {$via_x == $x && abs($via_y - $y) < 100} { lappend shapes [list via $via $via_x $via_y [$sbox getWireShapeType]] }
          } elseif {[[$sbox getTechLayer] getName] in {M5 M6}} {
            if {[$sbox xMin] + [$sbox xMax] == 2 * $x && abs(([$sbox yMin] + [$sbox yMax]) / 2 - $y) < 100} {
              lappend shapes [list wire [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]]
            }
          }
        }
        foreach offset $stack_offsets {
          set dx [expr {round($offset * $dbu)}]
          foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
              lassign $shape kind via via_x via_y type
              odb::dbSBox_create $swire $via [expr {$via_x + $dx}] $via_y $type
            } else {
              lassign $shape kind layer x0 y0 x1 y1 type
              odb::dbSBox_create $swire $layer [expr {$x0 + $dx}] $y0 [expr {$x1 + $dx}] $y1 $type
            }
          }
        }
      }
    }
    if {[llength $tops] < 17} { error "[$inst getName] has [llength $tops] $net stacks to its M8 straps" }
  }
}

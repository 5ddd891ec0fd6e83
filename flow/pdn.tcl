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
# Straps of each net stand 27 um apart, within the 30 um that holds the M1 rails to 2% of static
# drop. Macros cut the rows into pieces, and a piece or a macro that no strap of a net crosses gets
# one of its own, because the rails of a pin channel and the M4 supply pins of an SRAM reach the grid
# only through M9 straps above them.
set strap_width 1.6
set strap_pitch 27.0
set strap_gap 0.8
# a strap that overlaps a span by this much has room for its vias there
set strap_overlap 0.6
set straps {}
for {set x [expr {$core_x0 + 6.0}]} {$x + $strap_width < $core_x1} {set x [expr {$x + $strap_pitch / 2}]} {
  lappend straps [list $x [expr {[llength $straps] % 2 ? "VSS" : "VDD"}]]
}
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
foreach span [lsort -unique $spans] {
  lassign $span left right
  set missing {}
  foreach net {VDD VSS} {
    set crossed 0
    foreach strap $straps {
      lassign $strap x strap_net
      if {$strap_net eq $net && min($x + $strap_width, $right) - max($x, $left) >= $strap_overlap} { set crossed 1 }
    }
    if {!$crossed} { lappend missing $net }
  }
  if {![llength $missing]} continue
  # the missing straps side by side, at the free place nearest the middle of the span
  set group [expr {[llength $missing] * ($strap_width + $strap_gap) - $strap_gap}]
  set best {}
  for {set x [expr {$left + $strap_overlap - $strap_width}]} {$x + $group <= $right + $strap_width - $strap_overlap} {set x [expr {$x + 0.08}]} {
    set free 1
    foreach strap $straps {
      set other [lindex $strap 0]
      if {$x < $other + $strap_width + $strap_gap && $other < $x + $group + $strap_gap} { set free 0 }
    }
    set distance [expr {abs($x + $group / 2 - ($left + $right) / 2)}]
    if {$free && ($best eq {} || $distance < [lindex $best 1])} { set best [list $x $distance] }
  }
  if {$best eq {}} { error [format "no room for %s straps over %.2f to %.2f um" $missing $left $right] }
  set x [lindex $best 0]
  foreach net $missing {
    lappend straps [list $x $net]
    set x [expr {$x + $strap_width + $strap_gap}]
  }
}
puts "pdn: [llength $straps] M9 straps"

# core grid
# M8 carries no straps. A horizontal strap there lies over the M1 rails and cuts the vias of the
# rails beside it from the M9 straps, which pdngen reports as channels that it cannot repair.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
foreach strap $straps {
  lassign $strap x net
  add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width -pitch $strap_pitch -number_of_straps 1 \
    -offset [format %.3f [expr {$x - $core_x0}]]
}
# the default via arrays break the cut spacing on V6 unless the cuts are spread
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch 0.078

# SRAM supply pins, joined to the M9 straps that cross them
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.078

pdngen

# drop is judged at the typical corner, as sign-off does
set ::env(CORNERS) typical
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner typical

# The platform gives M8 and M9 no resistance, and the values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SRAM power as the specification assumes it
set macro_power {fakeram_256x64 1.2e-3 fakeram7_64x256 1.2e-3 fakeregfile_64x64 0.6e-3}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner $corner
  }
}

# cell power at the SDC's clocks and the default activity, without the clock tree that is still to come
estimate_parasitics -placement
with_output_to_variable power { report_power -corner $corner }
set report [open $::env(STAGE_DIR)/ir.txt w]
puts $report [string trim $power]

# Each net is fed along its block pins on M9, at a point every 2 um of every pin.
set supply 0.7
foreach net {VDD VSS} {
  set sources [open $::env(STAGE_DIR)/$net.sources w]
  set count 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set width [expr {double([$box dx]) / $dbu}]
        for {set y [expr {double([$box yMin]) / $dbu + 1.0}]} {$y < double([$box yMax]) / $dbu} {set y [expr {$y + 2.0}]} {
          puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $width [expr {$net eq "VDD" ? $supply : 0.0}]]
          incr count
        }
      }
    }
  }
  close $sources
  puts "ir: $net fed at $count points"

  with_output_to_variable drop {
    analyze_power_grid -net $net -corner $corner -vsrc $::env(STAGE_DIR)/$net.sources \
      -voltage_file $::env(STAGE_DIR)/$net.voltage.csv
  }
  puts $drop
  puts $report "$net\n[string trim $drop]"
}
close $report

source [file dirname [info script]]/setup.tcl

# The written constraints must name only objects of the hand-off netlist.
if {[regexp {\[(WARNING|ERROR) } $sdc_messages]} {
  error "the constraints $::env(SDC_FILE) do not fit the netlist $::env(NETLIST)"
}

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_FILE)
}
foreach corner $corners {
  puts [format "slack %s setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# abstract and timing models
# Each must carry exactly the ports of the netlist, with their directions, and the abstract the
# supply pins besides.
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}

if {[info exists ::env(ABSTRACT)]} {
  read_lef $::env(ABSTRACT)
  set master [[ord::get_db] findMaster $::env(DESIGN_TOP)]
  if {$master eq "NULL"} { error "$::env(ABSTRACT) has no macro $::env(DESIGN_TOP)" }
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] [$mterm getSigType]
    } else {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  if {[lsort -stride 2 $pins] ne [lsort -stride 2 $ports]} {
    error "the pins of $::env(ABSTRACT) differ from the ports of the netlist"
  }
  if {[lsort -stride 2 $supplies] ne {VDD POWER VSS GROUND}} {
    error "$::env(ABSTRACT) has the supply pins {$supplies}, not VDD and VSS"
  }
  puts "abstract: [dict size $pins] signal pins, VDD and VSS"
}

if {[info exists ::env(MODELS)]} {
  foreach model $::env(MODELS) {
    set library [file rootname [file tail $model]]
    read_liberty -corner [lindex $corners 0] $model
    set pins {}
    foreach pin [get_lib_pins $library/$::env(DESIGN_TOP)/*] {
      dict set pins [get_property $pin name] [get_property $pin direction]
    }
    if {[lsort -stride 2 $pins] ne [lsort -stride 2 $ports]} {
      error "the pins of $model differ from the ports of the netlist"
    }
    puts "model $library: [dict size $pins] pins"
  }
}

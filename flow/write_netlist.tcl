read_db $::env(START_DB)
set block [ord::get_db_block]

# Tap cells have no logic and no timing view, so they stay out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[string match TAPCELL* $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# functional copy without the scan outputs
# A removed port leaves its net in place as an inner wire, because the last flop of a chain also
# drives logic.
if {[info exists ::env(FUNCTIONAL_NETLIST)]} {
  foreach pattern $::env(REMOVED_PORTS) {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
      }
    }
  }
  write_verilog -remove_cells $physical $::env(FUNCTIONAL_NETLIST)
}

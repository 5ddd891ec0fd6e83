source [file dirname [info script]]/setup.tcl

# Every cell of the start database is fixed, so that hold repair and its legalization can move only
# the cells that they add. Locked at legalization alone, 20 unchanged A cells beside new hold buffers
# still moved by a site or two, which the frozen placement forbids.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "fix: $fixed cells fixed in place"
write_db $::env(OUTPUT_DB)

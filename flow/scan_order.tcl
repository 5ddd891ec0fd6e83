# Stitches the chains in the order of a chain file written by scan::stitch, so that a layout placed
# again keeps every flop's scan input. The file's flops must be exactly the scan flops of the design.
proc scan::restitch {chain_file source_file} {
  set block [ord::get_db_block]
  set in [open $source_file]
  gets $in header
  if {$header ne "chain\tindex\tclock\tpolarity\tinstance"} { error "$source_file has no chain header" }
  set chains [dict create]
  while {[gets $in line] >= 0} {
    lassign [split $line \t] number index clock polarity name
    dict lappend chains $number [list $index $clock $polarity $name]
  }
  close $in

  set listed 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} { incr listed }
  }
  set out [open $chain_file w]
  puts $out $header
  set count 0
  foreach number [lsort -integer [dict keys $chains]] {
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set position 0
    foreach entry [lsort -integer -index 0 [dict get $chains $number]] {
      lassign $entry index clock polarity name
      if {$index != $position} { error "chain $number of $source_file skips from $position to $index" }
      # the file drops the escapes of the names that the database holds
      set flop [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
      if {$flop eq "NULL"} { error "chain $number names $name, which the design does not hold" }
      if {![regexp {^SDFH} [[$flop getMaster] getName]]} { error "$name in chain $number is no rising-edge scan flop" }
      if {[scan::clock_of $flop] ne $clock} { error "$name in chain $number is not clocked by $clock" }
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $net
      }
      puts $out [join [list $number $index $clock $polarity $name] \t]
      incr position
      incr count
    }
    set port [$block findBTerm "scan_out\[$number\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    scan::remove_dangling $tied
    puts [format "scan: chain %d on %s, %d flops in the order of %s" $number $clock $position [file tail $source_file]]
  }
  close $out
  if {$count != $listed} { error "$source_file orders $count flops, and the design holds $listed scan flops" }
}

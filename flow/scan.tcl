namespace eval scan {
  # chains by clock, and their order from west to east along the north edge
  variable chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} gw_clk {15}}
  variable strip_order {15 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
}

# ASAP7 has scan twins only for the flops with QN, so DFFHQNxN becomes SDFHxN and DFFLQNxN becomes
# SDFLxN. The asynchronous flops of reset_sync have none and stay out of the chains.
proc scan::swap {} {
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> edge size suffix]} continue
    set master [[ord::get_db] findMaster SDF${edge}x${size}$suffix]
    if {$master eq "NULL"} { error "no scan twin for [[$inst getMaster] getName]" }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} { dict set nets $term [[$inst findITerm $term] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $term] connect $net }
    }
    [$flop findITerm SE] connect $scan_en
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
}

# the first cell input, other than a clock gate's enable, that a net is driven through
proc scan::upstream {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [[$inst findITerm CLK] getNet] }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
  }
  return NULL
}

# the clock port that reaches a flop's clock pin through buffers and clock gates
proc scan::clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set net [scan::upstream $net]
  }
  return ""
}

# the register or input port whose output reaches this flop's D through buffers and inverters, if any
proc scan::source_of {inst} {
  set net [[$inst findITerm D] getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] { return $bterm }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set driver_inst [$driver getInst]
    if {[regexp {^(DFF|SDF)} [[$driver_inst getMaster] getName]]} { return $driver_inst }
    set net [scan::upstream $net]
  }
  return NULL
}

# whether an input port reaches an asynchronous set or reset pin through buffers and inverters
proc scan::is_reset {bterm} {
  set nets [list [$bterm getNet]]
  for {set step 0} {$step < 8 && [llength $nets]} {incr step} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in {RESETN SETN}} { return 1 }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# A strip is walked south along its west half and north along its east half, so that both ends of
# a chain lie at its ports on the north edge.
proc scan::walk {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1] }]]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $by_x $half end]]
  lmap entry [concat $down $up] { lindex $entry 0 }
}

# Removes what drove a scan output before stitching: its tie cell and the buffers behind it.
proc scan::remove_dangling {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
    if {$loads} break
    set driver [$net getFirstOutput]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set next [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitches the chains by place after a first global placement and writes their order.
# SDFH has only QN, so every stage inverts what it passes on. Chains are cut to even lengths where
# the count allows, and the file gives each flop's polarity against the bit that entered it.
proc scan::stitch {chain_file} {
  variable chains
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} continue
    if {[regexp {^SDFL} [[$inst getMaster] getName]]} { error "falling-edge scan flop [$inst getName] has no chain" }
    set clock [scan::clock_of $inst]
    if {![dict exists $chains $clock]} { error "scan flop [$inst getName] is clocked by '$clock', which has no chain" }
    dict lappend flops $clock $inst
    set clock_of($inst) $clock
  }

  # a synchronizer's first stage takes its D from a register of the other clock or from a raw reset
  foreach clock [dict keys $flops] {
    foreach inst [dict get $flops $clock] {
      set source [scan::source_of $inst]
      set first_stage($inst) 0
      if {$source eq "NULL"} continue
      if {[$source getTypeName] eq "dbBTerm"} {
        set first_stage($inst) [scan::is_reset $source]
      } elseif {[info exists clock_of($source)] && $clock_of($source) ne $clock} {
        set first_stage($inst) 1
      }
    }
  }

  set out [open $chain_file w]
  puts $out "chain\tindex\tclock\tpolarity\tinstance"
  dict for {clock numbers} $chains {
    if {![dict exists $flops $clock]} { error "no scan flop is clocked by $clock" }
    set members [lsort -integer -index 1 [lmap flop [dict get $flops $clock] { list $flop [lindex [$flop getLocation] 0] }]]
    set members [lmap entry $members { lindex $entry 0 }]
    set count [llength $members]
    set start 0
    foreach number $numbers position [lsearch -all $numbers *] {
      set end [expr {$position == [llength $numbers] - 1 ? $count : 2 * round($count * ($position + 1.0) / [llength $numbers] / 2)}]
      set chain [scan::walk [lrange $members $start [expr {$end - 1}]]]
      set start $end

      # no chain ends on a synchronizer's first stage
      set last [expr {[llength $chain] - 1}]
      set index $last
      while {$index > 0 && $first_stage([lindex $chain $index])} { incr index -1 }
      if {$index != $last} {
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
      }

      set net [[$block findBTerm "scan_in\[$number\]"] getNet]
      foreach flop $chain index [lsearch -all $chain *] {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$flop getName]_scan"]
          [$flop findITerm QN] connect $net
        }
        puts $out "$number\t$index\t$clock\t[expr {$index % 2}]\t[string map {\\ {}} [$flop getName]]"
      }
      set port [$block findBTerm "scan_out\[$number\]"]
      set tied [$port getNet]
      $port disconnect
      $port connect $net
      scan::remove_dangling $tied
      puts [format "scan: chain %d on %s, %d flops" $number $clock [llength $chain]]
    }
  }
  close $out
}

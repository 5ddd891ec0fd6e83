source [file dirname [info script]]/setup.tcl

# The port budgets count from the register nearest the mean clock arrival, so the constraints are
# read again once the extracted clock tree is in, and the written file names that register.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_FILE)
}
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages
write_sdc -digits 4 $::env(SDC_OUTPUT)

# worst slack, which the reading of the written file must repeat
foreach corner $corners {
  puts [format "slack %s setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# libraries
# The first file sets the units (ps, fF), so the standard cells come before the macros.
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIB_SLOW) {*}$::env(MACRO_LIB)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEF) {*}$::env(MACRO_LEF)

# Every constant output gets a tie cell of its own, which scan stitching removes from scan_out.
set_tie_cells -per_port

# registers and names
# Flat names keep their hierarchy behind slashes, as the plan's u_order_bank_3/u_macro does.
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Instantiated clock gates stay, also where synthesis finds an enable that never changes.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
# So does the reset bypass gate, which keeps the raw reset out of the logic in functional mode.
set_dont_touch [get_cells -hierarchical *u_reset_bypass]

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv
write_reference $out/reference.v

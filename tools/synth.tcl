set build $env(BUILD_DIR)
file mkdir $build/reports

set_thread_count $env(THREADS)

# LIBRARIES
# The cell libraries come first because the first file sets the time unit (ps), and the macro views are in ns.
read_liberty {*}$env(CELL_LIBS)
read_liberty {*}$env(MACRO_LIBS)

# Flops may only be cells whose scan twin exists, because the layout swaps every flop for its scan twin. The
# scan flops themselves are left to that swap, and the small xp cells are barred as in the kit's platform.
set_dont_use $env(DONT_USE)

# DESIGN
foreach box $env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $env(TOP) {*}$env(RTL_FILES)

# Registers keep the names and values of the RTL, so that the equivalence and RTL checks pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SDC)

# The clock gates are instantiated by the RTL, one for each register row and pipeline stage, and stay as written.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize -stages $build/synth_stages

# REPORTS
report_results > $build/reports/synth_results.txt
report_cell_usage > $build/reports/synth_cells.txt
report_estimate > $build/reports/synth_estimate.txt
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/synth_endpoints.txt
report_checks -path_delay max -path_count 5 > $build/reports/synth_paths.txt
report_wns -max >> $build/reports/synth_results.txt
report_tns -max >> $build/reports/synth_results.txt

write_netlist $build/synth.v

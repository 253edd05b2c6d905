source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage 8_route
open_report 9_finish

set block [ord::get_db_block]
report_area_summary

# FILL
# Plain fillers close every gap in the rows. Decap cells are left out, because after routing their M1 can
# break spacing to the wires.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect

set filled 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr filled
  }
}
report_line "fillers $filled"

# FINAL DATABASE
write_db [stage_file final]
write_def [stage_file final def]
write_verilog -remove_cells [concat $fillers $tap_cell] [file join $build_dir $level.v]

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
write_spef [file join $build_dir $level.spef]

# GDS
stream_gds [stage_file final def] [file join $build_dir $level.gds]

close_report

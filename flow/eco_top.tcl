source [file join [file dirname [info script]] settings.tcl]

# The top keeps its frozen layout, since the ECO leaves the slice's outline and pins as they were. It is
# timed again on the ECO slice's views, and streamed with the ECO slice's layout in all four instances.
set frozen_dir $::env(FROZEN_DIR)
set ::clock_tree_built 1
require_file $frozen_dir/final.odb
read_db $frozen_dir/final.odb
read_libraries
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $frozen_dir/rsm_top.spef
}
open_report eco_top

# TIMING ON THE ECO VIEWS
report_line "slice_views $slice_dir"
report_timing_summary

# FINAL DATABASE
write_db [stage_file final]
write_def [stage_file final def]
foreach name {rsm_top.v rsm_top.spef} {
  file copy -force $frozen_dir/$name $build_dir/$name
}

# GDS
stream_gds [stage_file final def] [file join $build_dir $level.gds]

close_report

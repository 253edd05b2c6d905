source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
set corner $::env(CORNER)
if {[info exists ::env(VIEW_STAGE)]} {
  set view_stage $::env(VIEW_STAGE)
} else {
  set view_stage final
}

require_file [stage_file $view_stage]
read_db [stage_file $view_stage]
read_libraries [list $corner]

# The port's driving cell would be counted into every arc of the view, so its lines are left out.
require_file $sdc_file
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
set view_sdc [stage_file views_$corner sdc]
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
apply_derates
apply_wire_rc

# PARASITICS
# The routed slice is timed on its extracted wires, the placed one on estimates.
if {$view_stage in {final 8_route}} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  apply_routing_layers
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -corner $corner -library_name ${level}_$corner [file join $build_dir $level.$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir $level.lef]
}

# The clock pin's insertion delay in the view, which the top's tree is balanced to.
set channel [open [file join $build_dir $level.$corner.lib]]
set text [read $channel]
close $channel
foreach kind {max_clock_tree_path min_clock_tree_path} {
  if {[regexp "timing_type\\s*:\\s*\"?$kind\"?" $text]} {
    puts "view $corner has $kind"
  }
}

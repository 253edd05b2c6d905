source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] measures.tcl]

set ::clock_tree_built 1
load_stage 7_cts
open_report 8_route

set top_signal_layer(rsm_slice) M6
set top_signal_layer(rsm_top) M7

# Detailed routing starts only from a global route without overflow whose setup is within this much of met.
set setup_limit_ps -10.0

proc global_route_logged {name} {
  set log [stage_file $name log]
  utl::teeFileBegin $log
  global_route -allow_congestion -verbose -congestion_report_file [stage_file ${name}_congestion rpt]
  utl::teeFileEnd
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $text -> usage horizontal vertical overflow]} {
    error "no congestion table in $log"
  }
  report_line "global_route_usage_pct $name $usage"
  report_line "global_route_overflow $name $overflow"
  return $overflow
}

proc worst_setup_ps {} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}
}

# GLOBAL ROUTE
# The route keeps 0.20 of M2 in reserve for pin access and 0.10 above it. With 0.25 on every layer, the read
# logic of the slice's window rows overflowed that reserve on M2, M4 and M6 while free tracks remained.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-$top_signal_layer($level) 0.10
global_route_logged 8_global_route
estimate_parasitics -global_routing
report_timing_summary

# REPAIR ON GLOBAL ROUTES
# The hold margin is how far the global-route estimate read above sign-off's hold at the fast corner on
# release 2.0's routed layouts (95th percentile, 3.3 ps in the slice).
set hold_margin_global_route 4
# The top holds each slice pin to the cells' slew limit of 320 ps, which the slice's SDC does not set on its
# ports. Port wires that run far across the slice are buffered against it here.
if {$level eq "rsm_slice"} {
  set_max_transition 320 [all_outputs]
}
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin $hold_margin_global_route -hold_missed_only -hold_beyond 0
detailed_placement
check_placement
global_connect
set overflow [global_route_logged 8_global_route_repaired]
estimate_parasitics -global_routing
report_timing_summary

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so there is nothing to repair.
# The check stays, so that a rule added to the LEF would show here.
report_line "antenna_nets_global_route [check_antennas]"

write_db [stage_file 8_global_route]

set setup [worst_setup_ps]
if {$overflow > 0 || $setup < $setup_limit_ps} {
  close_report
  error "global route not ready for detailed routing: overflow $overflow, setup [format %.1f $setup] ps"
}

# DETAILED ROUTE
set drc_file [stage_file 8_route_drc rpt]
detailed_route -output_drc $drc_file -verbose 1
set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
report_line "route_violations $violations"
report_line "antenna_nets_detailed_route [check_antennas]"

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_timing_summary

# REPAIR ON EXTRACTED WIRES
# What misses after detailed routing is repaired on the extracted wires and routed again. The hold margin is how
# far these wires read above sign-off's hold at the fast corner, and in the slice also what flat timing loses
# inside it. In the slice the extracted wires read every end within 3.6 ps of sign-off's parasitics, but sign-off
# reads input ports up to 6 ps lower, because it takes the early clock arrival of the reference register
# (desc_data[45] into its register: +7.4 ps here, +1.1 ps at sign-off). Flat timing read the slice's hold up to
# 1.4 ps below its own. At the top the extracted wires read at most 5.2 ps above sign-off.
set hold_margin(rsm_slice) 7
set hold_margin(rsm_top) 6
set setup_margin 5
set worst_hold [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
if {[worst_setup_ps] < 0 || $worst_hold < $hold_margin($level)} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin($level) -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -hold_args [list -hold_missed_only -hold_beyond 0] -route_args [list -output_drc $drc_file]
  extract_parasitics -for_timing
  report_timing_summary
  set violations 0
  if {[file exists $drc_file]} {
    set channel [open $drc_file]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  report_line "route_violations_after_repair $violations"
}
report_clock_summary routed

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1
}
set channel [open [stage_file 8_route_paths rpt] w]
puts $channel $paths
close $channel

report_area_summary
write_db [stage_file 8_route]
close_report

source [file join [file dirname [info script]] settings.tcl]

load_stage 5_scan_stitch
open_report 6_place

# ELECTRICAL REPAIR
# This also gives scan_en and the reset their buffer trees.
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Setup binds at the slow corner. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement
global_connect

# MEASURES
estimate_parasitics -placement
report_timing_summary
report_area_summary
report_line "hpwl_um [format %.0f [design_hpwl]]"

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
report_line "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
dict for {key value} [scan_enable_tree] {
  report_line "scan_en_$key $value"
}

# IR ESTIMATE
# The slice is fed over all its M6 pins. This estimate takes the slow corner and the timer's default
# activity, not the workload. The top's drop needs the slices' power, which their timing views lack.
if {$level eq "rsm_slice"} {
  utl::teeFileBegin [stage_file 6_place_ir log]
  analyze_power_grid -net VDD -corner slow -source_type FULL
  analyze_power_grid -net VSS -corner slow -source_type FULL
  utl::teeFileEnd
  set channel [open [stage_file 6_place_ir log]]
  set text [read $channel]
  close $channel
  set drops [regexp -all -inline -line {^Percentage drop\s*:\s*([\d.]+) %} $text]
  if {[llength $drops] != 4} {
    error "no IR drop figures in [stage_file 6_place_ir log]"
  }
  report_line "ir_estimate_pct VDD [lindex $drops 1] VSS [lindex $drops 3]"
}

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
}
set channel [open [stage_file 6_place_paths rpt] w]
puts $channel $paths
close $channel

write_db [stage_file 6_place]
write_def [stage_file 6_place def]

# CONGESTION
# A trial global route of the saved placement, for the report only.
set route_log [stage_file 6_place_route log]
utl::teeFileBegin $route_log
global_route -allow_congestion -verbose -congestion_report_file [stage_file 6_place_congestion rpt]
utl::teeFileEnd
set channel [open $route_log]
set text [read $channel]
close $channel
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $text -> usage horizontal vertical overflow]} {
  error "no congestion table in $route_log"
}
report_line "route_usage_pct $usage"
report_line "route_overflow $overflow"
if {[regexp -line {GRT-9011\] (.*)$} $text -> tightest]} {
  report_line "route_tightest $tightest"
}
close_report

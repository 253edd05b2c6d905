source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] measures.tcl]

# Both levels are linked flat from their final netlists, each slice from its own routed parasitics. The slice
# views are not read, so no path is cut at a slice pin.
if {$level ne "rsm_top"} {
  error "flat timing runs at the top"
}
set mode $::env(MODE)

set flat_corners {slow fast}
set flat_report [file join $build_dir flat_timing_$mode.rpt]
source [file join [file dirname [info script]] flat_design.tcl]

proc slack_ps {corner side} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}
}

proc tns_ps {corner side} {
  expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}
}

# SLACK
note "mode $mode"
note "setup_wns_ps slow [format %.1f [slack_ps slow max]]"
note "setup_tns_ps slow [format %.1f [tns_ps slow max]]"
foreach corner {slow fast} {
  note "hold_wns_ps $corner [format %.1f [slack_ps $corner min]]"
  note "hold_tns_ps $corner [format %.1f [tns_ps $corner min]]"
}

# SLICE PORTS
# The worst path through each interface of the slices, over all four instances, setup at the slow corner
# and hold at both.
set interfaces {
  acks {ack_valid ack_data[*] ack_credit}
  descriptors {desc_valid desc_data[*] desc_credit}
  tokens {tok_*}
  configuration {cfg_* err_status}
  reset {rst_n}
  scan {scan_in[*] scan_out[*]}
  completions {cmp_valid cmp_data[*] cmp_credit}
}
proc path_slack {pins side corner} {
  with_output_to_variable text {
    report_checks -through $pins -path_delay $side -scenes $corner -format slack_only -digits 1
  }
  if {[regexp {(-?[\d.]+)\s*$} [string trim $text] -> slack]} {
    return $slack
  }
  return none
}
if {$mode eq "func"} {
  dict for {name patterns} $interfaces {
    set pins {}
    foreach slice $slices {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $slice/$pattern]
      }
    }
    note "slice_ports $name setup_slow [path_slack $pins max slow] hold_slow [path_slack $pins min slow] hold_fast [path_slack $pins min fast]"
  }
}

# PATHS
with_output_to_variable paths {
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1
  report_checks -path_delay min -scenes slow -group_path_count 3 -endpoint_path_count 1 -digits 1
}
set channel [open [file join $top_dir flat_timing_${mode}_paths.rpt] w]
puts $channel $paths
close $channel

# VERDICT
set misses {}
if {[slack_ps slow max] < 0} {
  lappend misses "setup at slow"
}
foreach corner {slow fast} {
  if {[slack_ps $corner min] < 0} {
    lappend misses "hold at $corner"
  }
}
if {[llength $misses]} {
  note "flat_timing $mode FAIL: [join $misses {, }]"
  close $report
  error "flat timing of mode $mode misses [join $misses {, }]"
}
note "flat_timing $mode PASS"
close $report

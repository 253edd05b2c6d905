source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] measures.tcl]

# Both levels are linked flat from their final netlists, each slice from its own routed parasitics. The slice
# views are not read, so no path is cut at a slice pin.
if {$level ne "rsm_top"} {
  error "flat timing runs at the top"
}
set mode $::env(MODE)
set top_dir $build_dir
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# LIBRARIES AND NETLISTS
define_corners slow fast
foreach corner {slow fast} {
  foreach file [concat [cell_libraries $corner] $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_64x64.lib $macro_libs] {
    read_liberty -corner $corner $file
  }
}
foreach file [list $slice_dir/rsm_slice.v $top_dir/rsm_top.v] {
  require_file $file
  read_verilog $file
}
link_design rsm_top

# PARASITICS
# The kit has one set of extraction rules, so each level's SPEF serves both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/rsm_top.spef
  foreach slice $slices {
    read_spef -corner $corner -path $slice $slice_dir/rsm_slice.spef
  }
}

# PORT REFERENCE
# The top's port budgets count from the mean clock arrival at its own registers. Linked flat, the
# constraints' helper would take the slices' registers into that mean too and move every top port's
# budget earlier. A copy of the SDC takes the reference from the top's registers alone, the one nearest
# their mean at both corners.
proc top_mean_reference {clock} {
  set_propagated_clock [all_clocks]
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_slice*/* $name] || [string match ICG* [get_property [get_cells [file dirname $name]] ref_name]]} continue
    lappend pins $pin
  }
  set times {}
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    foreach pin $pins {
      set time [clock_arrival $pin $corner $clock]
      dict set times $pin $corner $time
      if {$time ne ""} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    set mean($corner) [expr {$sum / $count}]
  }
  set best {}
  foreach pin $pins {
    set off 0.0
    foreach corner {slow fast} {
      set time [dict get $times $pin $corner]
      if {$time eq ""} {
        set off 1e9
        break
      }
      set off [expr {max($off, abs($time - $mean($corner)))}]
    }
    if {![llength $best] || $off < [lindex $best 1]} {
      set best [list $pin $off]
    }
  }
  note "port_reference $clock [get_full_name [lindex $best 0]] slow_mean_ps [format %.1f $mean(slow)] fast_mean_ps [format %.1f $mean(fast)]"
  list -clock $clock -reference_pin [lindex $best 0]
}

# CONSTRAINTS
set report [open [file join $top_dir flat_timing_$mode.rpt] w]
proc note {args} {
  global report
  set text [join $args " "]
  puts $report $text
  puts $text
}

set ::clock_tree_built 1
if {[info exists ::env(FLAT_SDC)]} {
  set mode_sdc $::env(FLAT_SDC)
} else {
  set mode_sdc $root_dir/constraints/rsm_top.$mode.sdc
}
require_file $mode_sdc
set channel [open $mode_sdc]
set text [read $channel]
close $channel
set flat_sdc [file join $top_dir flat_$mode.sdc]
set channel [open $flat_sdc w]
puts $channel [regsub -all {\mat_mean_arrival\M} $text top_mean_reference]
close $channel
read_sdc $flat_sdc
apply_derates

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

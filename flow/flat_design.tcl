# Both levels linked flat from their final netlists, each slice with its own routed parasitics, and the top's
# constraints of one mode. The caller sets mode, flat_corners and flat_report.
set top_dir $build_dir
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# LIBRARIES AND NETLISTS
define_corners {*}$flat_corners
foreach corner $flat_corners {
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
# The kit has one set of extraction rules, so each level's SPEF serves every corner.
foreach corner $flat_corners {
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
  global flat_corners
  set times {}
  foreach corner $flat_corners {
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
    foreach corner $flat_corners {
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
  set line "port_reference $clock [get_full_name [lindex $best 0]]"
  foreach corner $flat_corners {
    append line " ${corner}_mean_ps [format %.1f $mean($corner)]"
  }
  note $line
  list -clock $clock -reference_pin [lindex $best 0]
}

# CONSTRAINTS
set report [open $flat_report w]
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
set flat_sdc [file rootname $flat_report].sdc
set channel [open $flat_sdc w]
puts $channel [regsub -all {\mat_mean_arrival\M} $text top_mean_reference]
close $channel
read_sdc $flat_sdc
apply_derates

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] measures.tcl]

# The delay outside each slice pin on the routed top, in one mode at one corner, counted from the mean clock
# arrival at that slice's own registers as the slice's port delays are. An input's figure is its latest (or
# earliest) arrival at the first cell inside the slice; an output's is what the top leaves of the period after
# the last cell inside the slice, less the setup uncertainty that the slice applies itself (or, for hold, the
# earliest arrival that the top needs there, with the hold uncertainty).
if {$level ne "rsm_top"} {
  error "slice budgets are measured at the top"
}
set mode $::env(MODE)
set corner $::env(CORNER)
set side [expr {$corner eq "slow" ? "max" : "min"}]

set flat_corners [list $corner]
set flat_report [file join $build_dir budgets_${mode}_$corner.rpt]
source [file join [file dirname [info script]] flat_design.tcl]

# SLICE REFERENCE
proc slice_reference {slice clock corner} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $slice/* $name]} continue
    set cell [get_cells [file dirname $name]]
    if {[string match ICG* [get_property $cell ref_name]] || [string match fake* [get_property $cell ref_name]]} continue
    set time [clock_arrival $pin $corner $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "no register of $slice has a $clock arrival at $corner"
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set period [expr {$mode eq "func" ? 960.0 : 10000.0}]
set uncertainty [expr {$side eq "max" ? 30.0 : 8.0}]

proc worst_property {pin names pick} {
  set values {}
  foreach name $names {
    set value [get_property $pin $name]
    if {$value ne "" && [string is double $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return {}
  }
  tcl::mathfunc::$pick {*}$values
}

# PINS
# Ports that are constant in this mode, and the clock, have no figure.
set unmeasured 0
foreach slice $slices {
  set reference [slice_reference $slice clk $corner]
  note "reference $slice $corner mean_ps [format %.1f $reference]"
  foreach hier_pin [get_pins $slice/*] {
    set port [file tail [get_full_name $hier_pin]]
    if {$port eq "clk" || ($port eq "scan_en")} continue
    set direction [get_property $hier_pin direction]
    set leaves {}
    foreach pin [get_pins -quiet -of_objects [get_nets $slice/$port]] {
      if {[get_property $pin is_hierarchical]} continue
      set pin_dir [get_property $pin direction]
      if {($direction eq "input" && $pin_dir eq "input") || ($direction eq "output" && $pin_dir eq "output")} {
        lappend leaves $pin
      }
    }
    set figure {}
    foreach pin $leaves {
      if {$direction eq "input"} {
        set arrival [worst_property $pin [list arrival_${side}_rise arrival_${side}_fall] $side]
        if {$arrival eq ""} continue
        set value [expr {$arrival - $reference}]
      } else {
        if {$side eq "max"} {
          set required [worst_property $pin {required_max_rise required_max_fall} min]
          if {$required eq ""} continue
          set value [expr {$period + $reference - $uncertainty - $required}]
        } else {
          set required [worst_property $pin {required_min_rise required_min_fall} max]
          if {$required eq ""} continue
          set value [expr {$reference + $uncertainty - $required}]
        }
      }
      if {$figure eq "" || ($side eq "max" && $value > $figure) || ($side eq "min" && $value < $figure)} {
        set figure $value
      }
    }
    if {$figure eq ""} {
      note "pin $slice $port $direction none"
      incr unmeasured
    } else {
      note "pin $slice $port $direction [format %.1f $figure]"
    }
  }
}
note "unmeasured_pins $unmeasured"
close $report

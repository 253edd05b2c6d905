source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow measures.tcl]

set ::clock_tree_built 1

# ESTIMATE AGAINST SIGN-OFF
# Each endpoint's slack under one stage's parasitic estimate against its slack under sign-off's parasitics, on
# the same netlist. ESTIMATE is placement, global_route or extracted; SIGNOFF_PARASITICS is the folder of
# sign-off's SS.spef and FF.spef.
set estimate $::env(ESTIMATE)
set parasitics $::env(SIGNOFF_PARASITICS)
foreach corner {SS FF} {
  require_file $parasitics/$corner.spef
}
require_file $::env(STAGE_DB)
read_db $::env(STAGE_DB)
read_libraries
read_constraints
apply_routing_layers

proc slacks {corner delay} {
  set found {}
  set limit [expr {$delay eq "min" ? 40.0 : 120.0}]
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}

switch $estimate {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    set_global_routing_layer_adjustment M2 0.20
    set_global_routing_layer_adjustment M3-[lindex [split $signal_layers($level) -] end] 0.10
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  extracted {
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -for_timing
  }
  default {
    error "ESTIMATE must be placement, global_route or extracted, not $estimate"
  }
}
foreach corner {slow fast} {
  foreach delay {min max} {
    set stage($corner,$delay) [slacks $corner $delay]
  }
}
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef

# Positive differences are where the estimate read above sign-off.
foreach corner {slow fast} {
  foreach delay {min max} {
    set signoff [slacks $corner $delay]
    set differences {}
    dict for {endpoint slack} $signoff {
      if {[dict exists $stage($corner,$delay) $endpoint]} {
        lappend differences [expr {[dict get $stage($corner,$delay) $endpoint] - $slack}]
      }
    }
    set check [expr {$delay eq "min" ? "hold" : "setup"}]
    if {![llength $differences]} {
      puts "estimate_error $estimate $check $corner endpoints 0"
      continue
    }
    set differences [lsort -real $differences]
    set count [llength $differences]
    puts [format "estimate_error %s %s %s endpoints %d mean %.2f p95 %.2f most %.2f least %.2f" $estimate $check $corner \
      $count [expr {[tcl::mathop::+ {*}$differences] / $count}] [lindex $differences [expr {int($count * 0.95)}]] \
      [lindex $differences end] [lindex $differences 0]]
  }
}

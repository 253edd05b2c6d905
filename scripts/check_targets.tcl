source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow measures.tcl]

set failures {}

proc fail {item text} {
  global failures
  lappend failures "FAIL $item: $text"
  report_line "FAIL $item: $text"
}

proc pass {item text} {
  report_line "pass $item: $text"
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# TARGETS
# The slice utilisation is held within 2 points of its target, as the floorplan check holds it.
set utilisation_target 53.0
set utilisation_tolerance 2.0
set largest_channel 12.0
set largest_slvt_pct 25.0

# The ECO levels run on the settings of their base level and are told their own name.
set signed_level [expr {[info exists ::env(SIGNED_LEVEL)] ? $::env(SIGNED_LEVEL) : $level}]

set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : [stage_file final]}]
require_file $stage_db
read_db $stage_db
set block [ord::get_db_block]
open_report targets

# SPARE CELLS
# The spares (named spare_*) count as ordinary cells everywhere else. Their share of the standard-cell area
# must stay within the plan's budget of 1% to 2%, so that a base without them, or with a stray pattern, fails.
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match FILLER* [$master getName]]
      || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set spare_share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
if {$spare_share < 1.0 || $spare_share > 2.0} {
  fail spares "spare cells are [format %.2f $spare_share]% of [format %.1f $cell_area] um2 of cells, outside 1% to 2%"
} else {
  pass spares "spare cells are [format %.2f $spare_share]% ([format %.1f $spare_area] um2) of the cell area"
}

# CELL AREA
# Standard cells with the tie cells and without taps, fillers and macros, as sign-off sums cell_area_um2. Only the
# base levels have a target.
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  set standard_area [expr {$standard_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set area_text [format %.2f $standard_area]
report_line "cell_area_um2 $area_text"
if {$signed_level eq "rsm_top"} {
  if {$standard_area > 2990.9} {
    fail cell_area "$area_text um2 of standard cells, over 2990.9 um2"
  } else {
    pass cell_area "$area_text um2 of standard cells, at most 2990.9 um2"
  }
} elseif {$signed_level eq "rsm_slice"} {
  if {$standard_area >= 4732.6} {
    fail cell_area "$area_text um2 of standard cells, not below 4732.6 um2"
  } else {
    pass cell_area "$area_text um2 of standard cells, below 4732.6 um2"
  }
}

# HOLD CELLS
# Half of each level's hold cell count at release 2.0 (run 017), rounded down, held on the tally of the level.
set hold_cell_limits {
  rsm_slice 866
  rsm_top 1689
  rsm_slice_eco 872
  rsm_top_eco 1689
  rsm_slice_eco2 889
  rsm_top_eco2 1689
  rsm_slice_eco3 889
  rsm_top_eco3 1689
}
set tally_report [expr {[info exists ::env(TALLY_REPORT)] ? $::env(TALLY_REPORT) : [file join $build_dir hold_tally_count.rpt]}]
set hold_total ""
set hold_area ""
if {[file readable $tally_report]} {
  set channel [open $tally_report]
  set text [read $channel]
  close $channel
  regexp -line {^hold_cells_total\s+(\d+)\s*$} $text -> hold_total
  regexp -line {^hold_cell_area_um2\s+([\d.]+)\s*$} $text -> hold_area
}
if {![dict exists $hold_cell_limits $signed_level]} {
  fail hold_cells "no hold cell limit for $signed_level"
} elseif {![file readable $tally_report]} {
  fail hold_cells "no tally report $tally_report"
} elseif {$hold_total eq ""} {
  fail hold_cells "no hold_cells_total line in $tally_report"
} elseif {$hold_area eq ""} {
  fail hold_cells "no hold_cell_area_um2 line in $tally_report"
} else {
  set limit [dict get $hold_cell_limits $signed_level]
  report_line "hold_cells $hold_total area_um2 $hold_area"
  if {$hold_total > $limit} {
    fail hold_cells "$hold_total hold cells, over $limit"
  } else {
    pass hold_cells "$hold_total hold cells ($hold_area um2), at most $limit"
  }
}

# THRESHOLD FLAVOURS
# Counted over the cells of the final netlist, which leaves out fillers, taps and macros.
set cells 0
array set flavour {R 0 L 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr flavour($vt)
  } else {
    lappend unknown [$master getName]
  }
}
if {!$cells} {
  fail slvt "no standard cells in $stage_db"
} elseif {[llength $unknown]} {
  fail slvt "[llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
} else {
  set share [expr {100.0 * $flavour(SL) / $cells}]
  report_line "cells $cells rvt $flavour(R) lvt $flavour(L) slvt $flavour(SL)"
  if {$share > $largest_slvt_pct} {
    fail slvt "[format %.2f $share]% of $cells cells are SLVT, over $largest_slvt_pct%"
  } else {
    pass slvt "[format %.2f $share]% of $cells cells are SLVT"
  }
}

# SLICE UTILISATION
# Held on the figure that placement reports, since the tree, hold buffers and repair add cells after it.
if {$level eq "rsm_slice"} {
  set place_report [expr {[info exists ::env(PLACE_REPORT)] ? $::env(PLACE_REPORT) : [stage_file 6_place rpt]}]
  set placed ""
  if {[file readable $place_report]} {
    set channel [open $place_report]
    regexp -line {^utilisation_pct\s+([\d.]+)\s*$} [read $channel] -> placed
    close $channel
  }
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set final [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
  report_line "utilisation_pct final [format %.2f $final]"
  if {$placed eq ""} {
    fail utilisation "no utilisation_pct line in $place_report"
  } elseif {abs($placed - $utilisation_target) > $utilisation_tolerance} {
    fail utilisation "$placed% at placement, the target is $utilisation_target% within $utilisation_tolerance"
  } else {
    pass utilisation "$placed% at placement, [format %.2f $final]% after routing"
  }
}

# CHANNELS
# Measured between the outlines of neighbouring slices in the top's database.
if {$level eq "rsm_top"} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rsm_slice"} {
      set box [$inst getBBox]
      lappend boxes [list [um [$box xMin]] [um [$box xMax]] [$inst getName]]
    }
  }
  if {[llength $boxes] != 4} {
    fail channels "[llength $boxes] slices in $stage_db, not 4"
  } else {
    set boxes [lsort -real -index 0 $boxes]
    set widest 0.0
    set widths {}
    for {set index 1} {$index < 4} {incr index} {
      set gap [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]
      lappend widths [format %.3f $gap]
      set widest [expr {max($widest, $gap)}]
      if {$gap <= 0.0} {
        fail channels "[lindex $boxes $index 2] overlaps its west neighbour by [format %.3f [expr {-$gap}]] um"
      }
    }
    report_line "channel_um $widths"
    if {$widest > $largest_channel} {
      fail channels "the widest channel is [format %.3f $widest] um, over $largest_channel um"
    } else {
      pass channels "[join $widths {, }] um"
    }
  }
}

# CLOCK INSERTION
# Late and early arrival at the slow corner with the level's own parasitics, taken midway as the flow does.
define_corners slow
foreach file [concat [cell_libraries slow] $macro_libs] {
  read_liberty -corner slow $file
}
if {$level eq "rsm_top"} {
  require_file $slice_lib(slow)
  read_liberty -corner slow $slice_lib(slow)
}
set ::clock_tree_built 1
read_sdc $sdc_file
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : [file join $build_dir $level.spef]}]
require_file $spef
read_spef -corner slow $spef

proc summary {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list $low $mean $high [expr {$high - $low}]
}

set latencies {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $cell] || $cell eq "rsm_slice"} continue
  foreach clock [expr {$level eq "rsm_top" ? {clk axi_clk} : {clk}}] {
    set time [clock_arrival $pin slow $clock]
    if {$time ne ""} {
      dict lappend latencies $clock $time
      break
    }
  }
}
if {![dict exists $latencies clk]} {
  fail clocks "no clock arrival at any register of clk"
} else {
  dict for {clock times} $latencies {
    lassign [summary $times] low mean high skew
    report_line "clock_latency_ps $clock registers [llength $times] min [format %.1f $low] mean [format %.1f $mean]\
      max [format %.1f $high] skew [format %.1f $skew]"
  }
}

# SLICE INSERTION AT THE TOP
# Each slice's registers are clocked at the arrival on its clock pin plus the slice's own latency, which the
# slice's run of this script reports. The difference is taken to the mean of the top's port registers.
if {$level eq "rsm_top"} {
  set slice_report [expr {[info exists ::env(SLICE_REPORT)] ? $::env(SLICE_REPORT) : [file join $slice_dir targets.rpt]}]
  set inside ""
  if {[file readable $slice_report]} {
    set channel [open $slice_report]
    regexp -line {^clock_latency_ps clk registers \d+ min ([\d.]+) mean ([\d.]+)\s+max ([\d.]+)} [read $channel] -> \
      inside_min inside inside_max
    close $channel
  }
  set port_times {}
  foreach pin [port_registers {desc_* cmp_* re_*}] {
    set time [clock_arrival $pin slow clk]
    if {$time ne ""} {
      lappend port_times $time
    }
  }
  if {$inside eq ""} {
    fail clocks "no clk latency line in $slice_report"
  } elseif {![llength $port_times]} {
    fail clocks "no clock arrival at the top's port registers"
  } else {
    lassign [summary $port_times] low port_mean high skew
    report_line "port_registers_ps count [llength $port_times] mean [format %.1f $port_mean] skew [format %.1f $skew]"
    foreach index {0 1 2 3} {
      set pin_time [clock_arrival [get_pins u_slice$index/clk] slow clk]
      if {$pin_time eq ""} {
        fail clocks "no clock arrival at u_slice$index/clk"
        continue
      }
      report_line "slice_insertion_ps u_slice$index pin [format %.1f $pin_time]\
        registers [format %.1f [expr {$pin_time + $inside_min}]] to [format %.1f [expr {$pin_time + $inside_max}]]\
        mean [format %.1f [expr {$pin_time + $inside}]] against_port_registers [format %+.1f [expr {$pin_time + $inside - $port_mean}]]"
    }
  }
}

# VERDICT
close_report
if {[llength $failures]} {
  puts [join $failures \n]
  puts "TARGETS CHECK FAILED: [llength $failures] findings, [file tail $stage_db] of $signed_level"
  exit 1
}
puts "TARGETS CHECK PASSED: [file tail $stage_db] of $signed_level"

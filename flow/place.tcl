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

# SPARE CELLS
# They go in after repair, so that repair neither sizes nor buffers them. Each group is laid out along one row
# and legalised with the rest, and marked dont_touch, so that repair neither splits their tie nets nor sizes
# them. Every input is tied low, the flops' clocks too: hung on the tree, the slice's
# 76 spare flops raised its insertion delay by about 50 ps and moved the top's skew. A metal-only fix joins a
# used flop to the nearest leaf.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch $spare_pitch($level)
set gap $spare_edge_gap
set reach $spare_reach($level)
set keepouts {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  if {[$master isBlock]} {
    lassign $edges x0 y0 x1 y1
    set margin 3.0
    lappend keepouts [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  } elseif {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
    lassign $edges x0 y0 x1 y1
    lappend logic [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [$inst getName]]
  }
}
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }] cx0 cy0 cx1 cy1

# A point is kept if it is clear of the core edges and the macro keepouts and some logic lies within a pitch.
set bins {}
foreach cell $logic {
  dict incr bins "[expr {int([lindex $cell 0] / $pitch)}] [expr {int([lindex $cell 1] / $pitch)}]"
}
proc spare_point_free {x y} {
  global cx0 cy0 cx1 cy1 gap keepouts
  if {$x < $cx0 + $gap || $x > $cx1 - $gap - 8.0 || $y < $cy0 + $gap || $y > $cy1 - $gap} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}
set points {}
for {set y [expr {$cy0 + $pitch / 2}]} {$y < $cy1} {set y [expr {$y + $pitch}]} {
  for {set x [expr {$cx0 + $pitch / 2}]} {$x < $cx1} {set x [expr {$x + $pitch}]} {
    if {![spare_point_free $x $y] || ![dict exists $bins "[expr {int($x / $pitch)}] [expr {int($y / $pitch)}]"]} continue
    lappend points [list $x $y grid]
  }
}

# More groups among the cells of each named module: its cells in order of height, cut into equal runs, and
# a group at the median cell of each run.
foreach {module count} $spare_extra($level) {
  set cells [lsort -real -index 1 [lsearch -all -inline -glob -index 2 $logic $module.*]]
  if {[llength $cells] < $count} {
    error "module $module has [llength $cells] cells, too few for $count spare groups"
  }
  set run [expr {[llength $cells] / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set slice [lsort -real -index 0 [lrange $cells [expr {$index * $run}] [expr {($index + 1) * $run - 1}]]]
    lassign [lindex $slice [expr {[llength $slice] / 2}]] x y
    lappend points [list [expr {min(max($x, $cx0 + $gap), $cx1 - $gap - 8.0)}] [expr {min(max($y, $cy0 + $gap), $cy1 - $gap)}] $module]
  }
}

# Logic still out of reach gets a group of its own, at the first such cell in order of name.
foreach cell [lsort -index 2 $logic] {
  lassign $cell x y
  set nearest inf
  foreach point $points {
    set nearest [expr {min($nearest, hypot($x - [lindex $point 0] - 3.4, $y - [lindex $point 1]))}]
  }
  if {$nearest > 0.8 * $reach} {
    lappend points [list [expr {min(max($x - 3.4, $cx0 + $gap), $cx1 - $gap - 8.0)}] [expr {min(max($y, $cy0 + $gap), $cy1 - $gap)}] reach]
  }
}

set tie [[ord::get_db] findMaster $spare_tie]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group 0
foreach point $points {
  lassign $point x y where
  set row NULL
  set best inf
  foreach candidate [$block getRows] {
    set origin [lindex [$candidate getOrigin] 1]
    set box [$candidate getBBox]
    set distance [expr {abs([ord::dbu_to_microns $origin] - $y)}]
    if {[ord::microns_to_dbu $x] > [$box xMin] && [ord::microns_to_dbu [expr {$x + 8.0}]] < [$box xMax] && $distance < $best} {
      set best $distance
      set row $candidate
    }
  }
  if {$row eq "NULL"} {
    error "no row for spare group $group at $x $y"
  }
  set row_y [lindex [$row getOrigin] 1]
  set cursor [expr {([ord::microns_to_dbu $x] / $site_width) * $site_width}]
  set tie_inst [odb::dbInst_create $block $tie spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  foreach iterm [$tie_inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set members [list $tie_inst]
  foreach {cell count} $spare_mix {
    set master [[ord::get_db] findMaster $cell]
    set short [string tolower [lindex [split $cell _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${group}_${short}_$index]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }
  foreach inst $members {
    $inst setDoNotTouch 1
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
  }
  $tie_net setDoNotTouch 1

  # A group that lands in a fenced region joins it, or legalisation would push it out.
  set start [ord::microns_to_dbu $x]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$start >= [$box xMin] && $start < [$box xMax] && $row_y >= [$box yMin] && $row_y < [$box yMax]} {
        foreach inst $members {
          $region addInst $inst
        }
      }
    }
  }
  report_line "spare_group $group $where [format {%.2f %.2f} $x [ord::dbu_to_microns $row_y]]"
  incr group
}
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

# The spare cells as found by name, by type, and the furthest logic cell from any group's centre.
set spare_count {}
set members {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  dict incr spare_count [[$inst getMaster] getName]
  set box [$inst getBBox]
  dict lappend members $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {cell count} $spare_count {
  report_line "spare_cells $cell $count"
}
set centres {}
dict for {group places} $members {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  lappend centres [list [ord::dbu_to_microns [expr {$sum_x / [llength $places]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $places]}]]]
}
report_line "spare_groups [dict size $members]"
set furthest 0
foreach cell $logic {
  lassign $cell x y
  set nearest inf
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  set furthest [expr {max($furthest, $nearest)}]
}
report_line "spare_reach_um [format %.1f $furthest]"
if {$furthest > $reach} {
  error "a logic cell lies [format %.1f $furthest] um from the nearest spare group, over $reach um"
}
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

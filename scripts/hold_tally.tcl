source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow measures.tcl]

set ::clock_tree_built 1
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  report_line "FAIL hold_tally: $text"
}

# The resizer names its hold buffers holdN, and an ECO puts its own prefix in front.
proc hold_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^([a-z0-9]+_)?hold[0-9]+$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# ENDPOINT CLASSES
# A hold path is classed by its endpoint first and its startpoint second: ECO cones, SRAM and register-file
# inputs, slice pins at the top, scan inputs, ports, and the rest register to register.
proc path_class {path} {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set end_name [get_full_name $end]
  set start_name [get_full_name $start]
  if {[regexp {^eco[0-9]*_} [file tail [file dirname $end_name]]] || [regexp {^eco[0-9]*_} [file tail [file dirname $start_name]]]} {
    return eco
  }
  if {[string first / $end_name] < 0} {
    return port
  }
  set master [get_property [get_cells [file dirname $end_name]] ref_name]
  if {[string match fake* $master]} {
    return macro
  }
  if {$master eq "rsm_slice"} {
    return slice
  }
  if {[file tail $end_name] eq "SI"} {
    return scan
  }
  if {[string first / $start_name] < 0} {
    return port
  }
  if {[get_property [get_cells [file dirname $start_name]] ref_name] eq "rsm_slice"} {
    return slice
  }
  return func
}
set classes {eco macro slice scan port func}

set stage_db $::env(STAGE_DB)
require_file $stage_db
set report_dir [expr {[info exists ::env(TALLY_DIR)] ? $::env(TALLY_DIR) : $build_dir}]
file mkdir $report_dir

# NAMES ONLY
# The flow's databases are read one to a session, so an earlier stage gives only the names of its hold cells.
if {[info exists ::env(NAMES_OUT)]} {
  read_db $stage_db
  set channel [open $::env(NAMES_OUT) w]
  foreach inst [hold_cells] {
    puts $channel [$inst getName]
  }
  close $channel
  exit 0
}

read_db $stage_db
read_libraries
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set mode [expr {[info exists ::env(BEFORE_REPAIR)] ? "before" : "count"}]
set report_channel [open [file join $report_dir hold_tally_$mode.rpt] w]

# HOLD CELL SHAPE
# Each one is a buffer with its input and output on signal nets and at least one load. An ECO that keeps its
# old cones in place leaves the hold cells of the stages before it there without a load, so a cell without one
# is judged once its stage is known, and passes only as an earlier stage's cell in an ECO's database.
set cells [hold_cells]
set unloaded {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {![regexp {^(BUF|HB)} $master] || $input eq "NULL" || $output eq "NULL"} {
    fail "[$inst getName] is $master, not a buffer"
  } elseif {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    fail "[$inst getName] is not connected on both sides"
  } elseif {[llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] < 2} {
    lappend unloaded [$inst getName]
  }
}

# WORST HOLD BY CLASS BEFORE REPAIR
# On the clock tree stage's database with its hold cells taken out again, which is where that stage's hold repair started.
if {$mode eq "before"} {
  foreach name $unloaded {
    fail "$name is not connected on both sides"
  }
  if {![llength $cells]} {
    fail "no hold cells in $stage_db to take out"
  } else {
    remove_buffers [lmap inst $cells { $inst getName }]
  }
  if {[llength [hold_cells]]} {
    fail "[llength [hold_cells]] hold cells left after taking them out"
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    foreach class $classes {
      set worst($class) {}
      set count($class) 0
      set near($class) 0
    }
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 50.0] {
      set class [path_class $path]
      set slack [get_property $path slack]
      if {$slack < 0} {
        incr count($class)
      }
      if {$slack < 12} {
        incr near($class)
      }
      if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
      }
    }
    foreach class $classes {
      set figure [expr {$worst($class) eq "" ? "above_50" : [format %.1f $worst($class)]}]
      report_line "hold_before_repair $class $corner worst_ps $figure ends_missing $count($class) ends_below_12 $near($class)"
    }
  }
}

# COUNT BY STAGE AND CLASS
# HOLD_NAMES lists earlier stages in flow order as stage=file. A cell counts under the first stage that holds
# it, and under STAGE_NAME when none does.
if {$mode eq "count"} {
  set first_stage {}
  foreach entry [expr {[info exists ::env(HOLD_NAMES)] ? $::env(HOLD_NAMES) : ""}] {
    if {![regexp {^([a-z_0-9]+)=(.+)$} $entry -> stage file]} {
      error "HOLD_NAMES entry '$entry' is not stage=file"
    }
    require_file $file
    set channel [open $file]
    foreach name [split [string trim [read $channel]] "\n"] {
      if {$name ne "" && ![dict exists $first_stage $name]} {
        dict set first_stage $name $stage
      }
    }
    close $channel
  }
  set own_stage $::env(STAGE_NAME)
  set stage_names [lsort -unique [concat [dict values $first_stage] [list $own_stage]]]
  set tally {}
  set area 0.0
  foreach inst $cells {
    set name [$inst getName]
    set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : $own_stage}]
    if {$name in $unloaded} {
      if {$stage eq $own_stage || ![string match eco* $own_stage]} {
        fail "$name is not connected on both sides"
      } else {
        puts "hold_tally: $name of stage $stage drives no load, left in an old cone"
      }
    }
    set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1]
    set class [expr {[llength $paths] ? [path_class [lindex $paths 0]] : "unconstrained"}]
    dict incr tally "$stage $class"
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  foreach stage $stage_names {
    foreach class [concat $classes unconstrained] {
      if {[dict exists $tally "$stage $class"]} {
        report_line "hold_cells $stage $class [dict get $tally "$stage $class"]"
      }
    }
  }
  foreach class [concat $classes unconstrained] {
    set sum 0
    foreach stage $stage_names {
      if {[dict exists $tally "$stage $class"]} {
        incr sum [dict get $tally "$stage $class"]
      }
    }
    report_line "hold_cells_class $class $sum"
  }
  report_line "hold_cells_total [llength $cells]"
  report_line "hold_cell_area_um2 [format %.2f $area]"
}

close $report_channel
if {[llength $failures]} {
  puts "HOLD TALLY FAILED"
  exit 1
}

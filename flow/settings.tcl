# RUN
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set_thread_count $::env(THREADS)
file mkdir $build_dir

if {$level ni {rsm_slice rsm_top}} {
  error "LEVEL must be rsm_slice or rsm_top, not $level"
}

# PLATFORM
# The kit is read where it is installed and never copied.
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set vt_flavours {R L SL}

set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# MACROS
# The SRAM and register file views are typical only, so the same file serves both corners.
set macro_cells(rsm_slice) {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64}
set macro_cells(rsm_top) {fakeram_256x64 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach cell $macro_cells($level) {
  lappend macro_lefs $lef_dir/$cell.lef
  lappend macro_libs $lib_dir/$cell.lib
}

# HARDENED SLICE
# The top takes the slice's abstract and one timing view per corner from the slice's build.
if {[info exists ::env(SLICE_DIR)]} {
  set slice_dir $::env(SLICE_DIR)
} else {
  set slice_dir [file join [file dirname $build_dir] rsm_slice]
}
set slice_lef $slice_dir/rsm_slice.lef
set slice_lib(slow) $slice_dir/rsm_slice.slow.lib
set slice_lib(fast) $slice_dir/rsm_slice.fast.lib
set slice_lib(typical) $slice_dir/rsm_slice.typical.lib

# CORNERS
# The flow times the slow and the fast corner. The typical one serves the slice's power view alone.
set corner_tag(slow) SS
set corner_tag(fast) FF
set corner_tag(typical) TT

proc cell_libraries {corner} {
  global lib_dir vt_flavours corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach vt $vt_flavours {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  return $files
}

proc read_libraries {{corners {slow fast}}} {
  global level macro_libs slice_lib
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [cell_libraries $corner] $macro_libs] {
      read_liberty -corner $corner $file
    }
    if {$level eq "rsm_top"} {
      require_file $slice_lib($corner)
      read_liberty -corner $corner $slice_lib($corner)
    }
  }
}

proc read_physical {} {
  global level tech_lef cell_lefs macro_lefs slice_lef
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
  if {$level eq "rsm_top"} {
    require_file $slice_lef
    read_lef $slice_lef
  }
}

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# CELL CHOICE
# DFFHQx4 has no scan twin. The xp and x1p cells are barred as in the platform.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDFL*}

# CONSTRAINTS
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
} else {
  set sdc_file $root_dir/constraints/$level.func.sdc
}

proc read_constraints {} {
  global sdc_file dont_use_cells
  require_file $sdc_file
  read_sdc $sdc_file
  # The functional SDC holds scan_en low. The layout leaves it free, so that shift paths get hold repair too.
  unset_case_analysis [get_ports scan_en]
  set_dont_use $dont_use_cells
  apply_derates
  apply_wire_rc
  apply_eco_reserve
}

# THIRD ECO RESERVE
# The metal-only third ECO puts spare gates into two paths of the tag-clear slice, and it can resize nothing.
# Slot 0's sent flag gets an OAI21 and an INV (about 77 ps at SS). The re-read request of slot 0, which starts at
# the coverage event registers and has some 400 ps of slack in the base, is joined through a NAND2 to the tag-clear
# cone before the banks' address. The base's layout stages hold both 110 ps inside the period. Sign-off, the views
# and the ECO stages read the SDC alone, without it.
proc apply_eco_reserve {} {
  global level
  if {$level ne "rsm_slice" || [info exists ::env(SDC_FILE)]} return
  set sent [get_pins -quiet {u_retire.g_slot\[0\].sent_q*/D}]
  set events [get_cells -quiet {u_coverage.event_peer*}]
  if {[llength $sent] != 1 || ![llength $events]} {
    error "the third ECO reserve finds [llength $sent] sent flag pins and [llength $events] event registers"
  }
  set_max_delay 850 -to $sent
  set_max_delay 850 -from $events -to [concat [all_registers] [get_cells -quiet {*u_macro}]]
}

# DERATES
# These repeat the SDC's, so that every stage times as sign-off does. The SRAMs and register files
# have a typical view alone and get twice the margin.
proc apply_derates {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set macros [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
  if {[llength $macros]} {
    set_timing_derate -early -cell_delay 0.90 $macros
    set_timing_derate -late -cell_delay 1.10 $macros
  }
}

# WIRE RC
# The platform's clock wire estimate is 51 ohm/um, but the tree is routed on M5 (19 ohm/um).
# M8 and M9 carry no resistance in the platform, which stops the grid analysis.
proc apply_wire_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# ROUTING LAYERS
set signal_layers(rsm_slice) M2-M6
set clock_layers(rsm_slice) M4-M6
set signal_layers(rsm_top) M2-M7
set clock_layers(rsm_top) M4-M7

# The top routes its signals in the spine alone. Its signal layers other than M7 are blocked over the
# slices by their abstracts, and M7 is taken out there for global routing once the slices are placed.
proc apply_routing_layers {} {
  global level signal_layers clock_layers
  set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
  set_global_routing_layer_adjustment $signal_layers($level) 0.25
  if {$level eq "rsm_top"} {
    set slices [slice_row]
    if {[llength $slices]} {
      set_global_routing_region_adjustment $slices -layer M7 -adjustment 1.0
    }
  }
}

# The box over the four slices, in microns, or nothing while they are unplaced.
proc slice_row {} {
  set block [ord::get_db_block]
  set box {}
  foreach index {0 1 2 3} {
    set inst [$block findInst u_slice$index]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      return {}
    }
    set bbox [$inst getBBox]
    set edges [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { ord::dbu_to_microns $value }]
    if {![llength $box]} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  return $box
}

# STAGES
# Each stage reads the database of the one before and writes its own with a short report.
proc stage_file {name {ext odb}} {
  global build_dir
  return [file join $build_dir $name.$ext]
}

proc load_stage {name} {
  set db [stage_file $name]
  require_file $db
  read_db $db
  read_libraries
  read_constraints
  apply_routing_layers
}

proc open_report {name} {
  global report_channel
  set report_channel [open [stage_file $name rpt] w]
}

proc report_line {args} {
  global report_channel
  set text [join $args " "]
  puts $report_channel $text
  puts $text
}

proc close_report {} {
  global report_channel
  close $report_channel
}

# GDS
# The DEF is streamed with the platform's layer map and each cell keeps its own layout as an instance.
# The SRAM and register-file macros have no layout in the kit and stay empty.
proc stream_gds {def gds} {
  global vt_flavours platform_dir tech_lef cell_lefs macro_lefs level slice_lef slice_dir flow_dir
  set gds_files {}
  foreach vt $vt_flavours {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  set lef_files [concat [list $tech_lef] $cell_lefs $macro_lefs]
  if {$level eq "rsm_top"} {
    lappend lef_files $slice_lef
    lappend gds_files $slice_dir/rsm_slice.gds
  }
  set command [list $::env(PYTHON_EXE) [file join $flow_dir merge_gds.py] --top $level --def $def \
    --tech $platform_dir/KLayout/asap7.lyt --pin-datatype 251 --empty {fake*} --out $gds]
  foreach file $lef_files {
    lappend command --lef $file
  }
  foreach file $gds_files {
    require_file $file
    lappend command --gds $file
  }
  report_line [exec {*}$command 2>@1]
}

proc report_timing_summary {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    report_line "setup_wns_ps $corner [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]]"
    report_line "setup_tns_ps $corner [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]"
    report_line "hold_wns_ps $corner [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]]"
    report_line "hold_tns_ps $corner [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]"
  }
}

proc design_hpwl {} {
  with_output_to_variable text {ord::report_hpwl}
  string trim $text
}

proc report_area_summary {} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set cell_area [expr {$cell_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  report_line "cells $cells"
  report_line "taps $taps"
  report_line "cell_area_um2 [format %.1f $cell_area]"
  report_line "macro_area_um2 [format %.1f $macro_area]"
  report_line "core_area_um2 [format %.1f $core_area]"
  report_line "utilisation_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
}

# The scan enable's tree: its loads, the buffers and inverters in it, its depth and its largest fanout.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_en] getNet]
  set loads 0
  set buffers 0
  set depth 0
  set fanout 0
  set front [list $net]
  while {[llength $front]} {
    incr depth
    set next {}
    foreach net $front {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr sinks
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          incr loads
        }
      }
      set fanout [expr {max($fanout, $sinks)}]
    }
    set front $next
  }
  dict create loads $loads buffers $buffers depth $depth largest_fanout $fanout
}

# SPARE CELLS
# One group of spare cells is a tie cell and the mix below, all RVT. The groups lie on a grid over the logic,
# and more are added among the cells of the modules named, in that number. Every standard cell must lie within
# spare_reach um of a group's centre.
set spare_mix {
  SDFHx1_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 3
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch(rsm_slice) 22.0
set spare_pitch(rsm_top) 30.0
set spare_extra(rsm_slice) {u_coverage 4 u_retire 4 u_window 4}
set spare_extra(rsm_top) {}
set spare_edge_gap 6.0
set spare_reach(rsm_slice) 24.0
set spare_reach(rsm_top) 36.0

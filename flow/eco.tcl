source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] measures.tcl]

set frozen_dir $::env(FROZEN_DIR)

# With ECO_PREFIX set, every cell that the stage adds, repair buffers and fill included, is named behind it,
# so that the frozen check can except them by one pattern. Without it, new registers keep the patched
# netlist's names and new gates and nets take eco_, as in the length-check ECO.
set cell_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : ""}]
set gate_prefix [expr {$cell_prefix ne "" ? $cell_prefix : "eco_"}]

# With ECO_KEEP_OLD_CONES set, the gates that only the changed points read stay where they are, unloaded, so
# that no frozen cell is removed and the nets into them keep their wires. The margins are those of repair.
set keep_old_cones [expr {[info exists ::env(ECO_KEEP_OLD_CONES)] && $::env(ECO_KEEP_OLD_CONES)}]
set setup_margin_ps [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 10}]
set hold_margin_ps [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 10}]
set patched_netlist [stage_file synth v]
set points_file [stage_file eco_points txt]
set coverage_banks {u_coverage.g_bank[*].u_bank.u_macro}

# FROZEN DATABASE
set ::clock_tree_built 1
require_file $frozen_dir/final.odb
require_file $patched_netlist
if {![info exists ::env(ECO_METAL_PATCH)]} {
  require_file $points_file
}
read_db $frozen_dir/final.odb
read_libraries
read_constraints
apply_routing_layers
open_report eco

set block [ord::get_db_block]
set_extraction_rules_file $platform_dir/rcx_patterns.rules

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Registers keep the names of the netlist, whose brackets the database holds escaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# A register that an earlier ECO added carries that ECO's prefix in the database (ECO_BASE_PREFIXES).
set base_prefixes [expr {[info exists ::env(ECO_BASE_PREFIXES)] ? $::env(ECO_BASE_PREFIXES) : ""}]

proc find_instance {name} {
  global new_flops base_prefixes
  if {[info exists new_flops] && [dict exists $new_flops $name]} {
    return [dict get $new_flops $name]
  }
  foreach prefix [concat [list ""] $base_prefixes] {
    set inst [[ord::get_db_block] findInst [db_name $prefix$name]]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name in the database"
}

# Worst setup and hold of the paths that start at the coverage banks, at both corners.
proc report_coverage_timing {tag} {
  global coverage_banks
  set banks [get_cells $coverage_banks]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from $banks -path_delay $delay -scenes $corner -group_path_count 1]
      if {![llength $paths]} {
        error "no $check path from the coverage banks at the $corner corner"
      }
      set path [lindex $paths 0]
      report_line "coverage_${check}_ps $tag $corner [format %.1f [get_property $path slack]]\
        [get_full_name [get_property $path endpoint]]"
    }
  }
}

# Every cell's master, place and status, and every signal net's pins, so that changes can be counted later.
proc record_layout {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc timing_summary {tag} {
  report_line "timing $tag"
  report_timing_summary
}

proc record_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

# TIMING BEFORE
extract_parasitics -for_timing
timing_summary before
report_coverage_timing before

# METAL-ONLY MODE
# With ECO_METAL_PATCH set, the stage wires a patch into spare cells and leaves placement and fill alone.
set metal_only [info exists ::env(ECO_METAL_PATCH)]

set fillers {}
set filler_masters {}
foreach vt $vt_flavours {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# FILLERS
# The fillers are taken out for placement, and those that no new or moved cell overlaps are put back with
# their own names and places, so that the frozen layout changes only where the ECO lands.
if {!$metal_only} {
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $filler_masters} {
      lappend fillers [list [$inst getName] $name {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  report_line "fillers_removed [llength $fillers]"
}
set frozen_cells [record_layout]
set frozen_nets [record_nets]

# SPARE CELLS
# The base's spare cells are found by name. An ordinary ECO neither uses nor moves them.
proc spare_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}
set frozen_spares [spare_state]
report_line "spare_cells [dict size $frozen_spares]"

if {!$metal_only} {
  # CONES FROM THE PATCHED NETLIST
  set cones_file [stage_file eco_cones txt]
  set command [list $::env(PYTHON_EXE) [file join $flow_dir eco_cones.py] --netlist $patched_netlist --top rsm_slice \
    --points $points_file --out $cones_file]
  foreach file [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    lappend command --lef $file
  }
  report_line "cones [exec {*}$command 2>@1]"

  set channel [open $cones_file]
  set records [split [string trim [read $channel]] \n]
  close $channel

  global_route -start_incremental

  # NEW REGISTERS
  # Each new flop is the scan twin of the patched netlist's, as in the scan swap of the frozen flow.
  set twin_of {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
  set new_flops {}
  set flop_clocks {}
  foreach record $records {
    switch [lindex $record 0] {
      flop {
        lassign $record kind name cell
        if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(R|L|SL)$} $cell -> base vt] || ![dict exists $twin_of $base]} {
          error "new register $name is a $cell, which has no scan twin"
        }
        set flop [odb::dbInst_create $block [master [dict get $twin_of $base]_ASAP7_75t_$vt] [db_name $cell_prefix$name]]
        if {$flop eq "NULL"} {
          error "could not add register $name"
        }
        dict set new_flops $name $flop
      }
      clock {
        dict set flop_clocks [lindex $record 1] [lindex $record 2]
      }
    }
  }

  # NEW GATES AND NETS
  # New gates and nets take the patched netlist's names behind the prefix, made unique in the database.
  proc new_name {text kind} {
    global gate_prefix
    set block [ord::get_db_block]
    set name $gate_prefix[regsub -all {[^A-Za-z0-9_]} $text _]
    set base $name
    set index 0
    while {[$block find$kind $name] ne "NULL"} {
      set name ${base}_[incr index]
    }
    return $name
  }

  # A cone's boundary net is the database's net at the same register, macro or port, made if it has none.
  proc boundary_net {where name {pin ""}} {
    set block [ord::get_db_block]
    if {$where eq "port"} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "no port $name in the database"
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [new_name $name Net]]
        $bterm connect $net
      }
      return $net
    }
    set iterm [[find_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "instance $name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [new_name $name/$pin Net]]
      $iterm connect $net
    }
    return $net
  }

  set nets {}
  set new_gates {}
  set points {}
  foreach record $records {
    switch [lindex $record 0] {
      net {
        set key [lindex $record 1]
        dict set nets $key [odb::dbNet_create $block [new_name $key Net]]
      }
      boundary {
        lassign $record kind key where name pin
        dict set nets $key [boundary_net $where $name $pin]
      }
      gate {
        lassign $record kind name cell
        set inst [odb::dbInst_create $block [master $cell] [new_name $name Inst]]
        dict set new_gates $name $inst
      }
      connect {
        lassign $record kind name pin key
        if {[dict exists $new_gates $name]} {
          set inst [dict get $new_gates $name]
        } else {
          set inst [dict get $new_flops $name]
        }
        [$inst findITerm $pin] connect [dict get $nets $key]
      }
      point {
        lappend points [lrange $record 1 end]
      }
    }
  }
  report_line "cells_copied [dict size $new_gates]"
  report_line "registers_added [dict size $new_flops]"

  # CHANGED POINTS
  # Each changed pin leaves its old cone for the new one. The old gates that then drive nothing are removed,
  # back to the registers, macros and ports, which always stay.
  set removed {}
  set destroyed_nets {}

  proc combinational {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"
      && ![string match ICG* [$master getName]]}
  }

  # A gate with two outputs, such as a half adder, can lose both of its nets while its inputs are being
  # followed, so nets already destroyed are skipped.
  proc remove_unloaded {net} {
    global removed destroyed_nets
    if {[dict exists $destroyed_nets $net] || [load_count $net] > 0} {
      return
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict set destroyed_nets $net 1
        odb::dbNet_destroy $net
      }
      return
    }
    set inst [$driver getInst]
    if {![combinational $inst]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} continue
      if {[$iterm isOutputSignal] && [load_count $other] > 0} {
        return
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && ![$other isSpecial] && [$iterm isOutputSignal]} {
        $iterm disconnect
        dict set destroyed_nets $other 1
        odb::dbNet_destroy $other
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach other [lsort -unique $inputs] {
      remove_unloaded $other
    }
  }

  foreach point $points {
    lassign $point name pin key
    set iterm [[find_instance $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $key]
    report_line "point $name/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [[dict get $nets $key] getName]"
    if {$old ne "NULL" && !$keep_old_cones} {
      remove_unloaded $old
    }
  }
  report_line "cells_removed [llength $removed]"

  # FIRST PLACES
  # A new cell starts at the mean of one point for each of its nets: the driver of a net that it reads, the mean
  # of the loads of a net that it drives. This is settled over a few rounds for cells that mostly meet other new
  # cells. Clock and scan pins do not count.
  set new_cells [concat [dict values $new_gates] [dict values $new_flops]]
  set is_new {}
  foreach inst $new_cells {
    dict set is_new $inst 1
  }
  set core [$block getCoreArea]
  set place_of {}
  foreach inst $new_cells {
    dict set place_of $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }

  proc place_of_inst {inst} {
    global place_of
    if {[dict exists $place_of $inst]} {
      return [dict get $place_of $inst]
    }
    centre $inst
  }

  proc pin_point {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  proc net_point {net inst driving} {
    set points {}
    if {$driving} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
          lappend points [place_of_inst [$iterm getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend points [pin_point $bterm]
      }
    } else {
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        lappend points [place_of_inst [$driver getInst]]
      }
      foreach bterm [$net getBTerms] {
        lappend points [pin_point $bterm]
      }
    }
    if {![llength $points]} {
      return {}
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  }

  for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SI SE}} continue
        set point [net_point $net $inst [$iterm isOutputSignal]]
        if {![llength $point]} continue
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
      }
      if {$count} {
        dict set place_of $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  dict for {inst place} $place_of {
    lassign $place x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }

  # PLACEMENT
  # Only new and resized cells may move. Every other cell is locked for legalisation and gets its own status
  # back afterwards. Repair can shift a cell that it does not change, so such cells are first put back in their
  # frozen places.
  proc legalise {} {
    global frozen_cells
    set block [ord::get_db_block]
    set status {}
    set put_back 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $frozen_cells $name]} continue
      lassign [dict get $frozen_cells $name] cell location orient
      if {$cell ne [[$inst getMaster] getName]} continue
      if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr put_back
      }
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
    report_line "cells_put_back $put_back"
    detailed_placement
    dict for {inst value} $status {
      $inst setPlacementStatus $value
    }
    check_placement
  }

  legalise

  # CLOCK AND SCAN OF THE NEW FLOPS
  # A new flop takes the nearest leaf net among those that clock its neighbours of the patched netlist, and the
  # scan enable of the nearest scan flop. A leaf takes new sinks up to a quarter of those it had, so that its
  # delay and the skew to its neighbours stay close to the frozen tree's. Where every leaf is full, the one
  # that grew least takes the flop.
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new $inst] && ![string match spare_* [$inst getName]]} {
      lappend scan_flops $inst
    }
  }

  set leaf_sinks {}
  set leaf_added {}
  dict for {name flop} $new_flops {
    set place [centre $flop]
    set leaves {}
    foreach neighbour [dict get $flop_clocks $name] {
      set net [[[find_instance $neighbour] findITerm CLK] getNet]
      if {$net eq "NULL" || [dict exists $leaves $net]} continue
      set nearest inf
      set sinks 0
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [dict exists $is_new [$sink getInst]]} continue
        incr sinks
        set nearest [expr {min($nearest, [distance $place [centre [$sink getInst]]])}]
      }
      dict set leaves $net $nearest
      if {![dict exists $leaf_sinks $net]} {
        dict set leaf_sinks $net $sinks
        dict set leaf_added $net 0
      }
    }
    if {![dict size $leaves]} {
      error "no clock leaf found for register $name"
    }
    set best_net NULL
    set best_distance inf
    set least_net NULL
    set least_growth inf
    dict for {net gap} $leaves {
      set added [dict get $leaf_added $net]
      set sinks [dict get $leaf_sinks $net]
      if {4 * $added < max($sinks, 4) && $gap < $best_distance} {
        set best_distance $gap
        set best_net $net
      }
      set growth [expr {double($added) / max($sinks, 1)}]
      if {$growth < $least_growth} {
        set least_growth $growth
        set least_net $net
      }
    }
    if {$best_net eq "NULL"} {
      set best_net $least_net
    }
    dict incr leaf_added $best_net
    [$flop findITerm CLK] connect $best_net

    set nearest NULL
    set best_distance inf
    foreach other $scan_flops {
      set gap [distance $place [centre $other]]
      if {$gap < $best_distance} {
        set best_distance $gap
        set nearest $other
      }
    }
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    report_line "clock $name [$best_net getName]"
  }

  # NEW CLOCK LEAVES
  # With ECO_LEAF_SINKS set, new flops get leaves of their own rather than the frozen ones. The flops are taken
  # in groups of at most that many, each nearest to the group's first, and every group gets a copy of the leaf
  # buffer nearest to it, fed from that buffer's input net and placed at the group's centre. Many new flops in
  # one place would otherwise hang long wires on the frozen leaves around them.
  if {[info exists ::env(ECO_LEAF_SINKS)]} {
    set leaf_drivers {}
    foreach net [dict keys $leaf_sinks] {
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        dict set leaf_drivers [$driver getInst] $net
      }
    }
    if {![dict size $leaf_drivers]} {
      error "no leaf buffer found for the new clock leaves"
    }
    set waiting [dict values $new_flops]
    set group_index 0
    while {[llength $waiting]} {
      set first [lindex $waiting 0]
      set ranked {}
      foreach flop $waiting {
        lappend ranked [list [distance [centre $first] [centre $flop]] $flop]
      }
      set group {}
      foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$::env(ECO_LEAF_SINKS) - 1}]] {
        lappend group [lindex $entry 1]
      }
      set rest {}
      foreach flop $waiting {
        if {$flop ni $group} {
          lappend rest $flop
        }
      }
      set waiting $rest

      set sum_x 0
      set sum_y 0
      foreach flop $group {
        lassign [centre $flop] x y
        incr sum_x $x
        incr sum_y $y
      }
      set middle [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set model NULL
      set best_distance inf
      dict for {driver net} $leaf_drivers {
        set gap [distance $middle [centre $driver]]
        if {$gap < $best_distance} {
          set best_distance $gap
          set model $driver
        }
      }
      set feed NULL
      foreach iterm [$model getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set feed [$iterm getNet]
        }
      }
      set master [$model getMaster]
      set buffer [odb::dbInst_create $block $master [new_name clock_leaf_buffer_$group_index Inst]]
      set leaf [odb::dbNet_create $block [new_name clock_leaf_$group_index Net]]
      $leaf setSigType CLOCK
      set rule [[dict get $leaf_drivers $model] getNonDefaultRule]
      if {$rule ne "NULL"} {
        $leaf setNonDefaultRule $rule
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $feed
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $leaf
        }
      }
      $buffer setLocation [expr {[lindex $middle 0] - [$master getWidth] / 2}] [expr {[lindex $middle 1] - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      foreach flop $group {
        set clock [$flop findITerm CLK]
        $clock disconnect
        $clock connect $leaf
      }
      report_line "clock_leaf [$buffer getName] [$master getName] from [$model getName] sinks [llength $group]"
      incr group_index
    }
    legalise
  }
} else {
  # METAL-ONLY PATCH
  # The patch's cells are spare cells of the base, each the free one of its type nearest to the nets that the
  # patch reads. Their tie inputs are freed, and the loads of each replaced net move to the patch's output,
  # except those that the patch file keeps on the old net. No cell is added, moved or resized.
  set patch_file $::env(ECO_METAL_PATCH)
  require_file $patch_file
  set channel [open $patch_file]
  set patch_lines [split [string trim [read $channel]] \n]
  close $channel
  set removed {}
  set is_new {}
  set new_flops {}
  global_route -start_incremental

  set patch_cells {}
  set patch_moves {}
  set patch_keeps {}
  foreach line $patch_lines {
    switch [lindex $line 0] {
      cell { lappend patch_cells [lrange $line 1 end] }
      move { lappend patch_moves [lrange $line 1 2] }
      keep { lappend patch_keeps "[db_name [lindex $line 1]]/[lindex $line 2]" }
    }
  }
  if {![llength $patch_cells] || ![llength $patch_moves]} {
    error "no cells or no moves in $patch_file"
  }

  proc patch_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      if {![string match eco3_* $name]} {
        error "the patch names net $name, which the database lacks"
      }
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }

  set anchor_x 0
  set anchor_y 0
  set anchors 0
  foreach move $patch_moves {
    set driver [driver_of [patch_net [lindex $move 0]]]
    if {$driver eq "NULL"} {
      error "replaced net [lindex $move 0] has no driver"
    }
    lassign [centre [$driver getInst]] x y
    incr anchor_x $x
    incr anchor_y $y
    incr anchors
  }
  set anchor [list [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]]
  report_line "metal_anchor [format {%.2f %.2f} [ord::dbu_to_microns [lindex $anchor 0]] [ord::dbu_to_microns [lindex $anchor 1]]]"

  set free_spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_*_tie [$inst getName]]} {
      dict lappend free_spares [[$inst getMaster] getName] $inst
    }
  }
  set used_spares {}
  set relock {}
  foreach entry $patch_cells {
    set name [lindex $entry 0]
    set cell [lindex $entry 1]
    if {![dict exists $free_spares $cell]} {
      error "no spare $cell for patch cell $name"
    }
    set best NULL
    set best_distance inf
    foreach inst [dict get $free_spares $cell] {
      set gap [distance $anchor [centre $inst]]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $inst
      }
    }
    if {$best eq "NULL"} {
      error "every spare $cell is used"
    }
    dict set free_spares $cell [lsearch -all -inline -not -exact [dict get $free_spares $cell] $best]
    dict set used_spares [$best getName] $name
    $best setDoNotTouch 0
    foreach pin_net [lrange $entry 2 end] {
      lassign [split $pin_net =] pin net
      set iterm [$best findITerm $pin]
      if {$iterm eq "NULL"} {
        error "spare [$best getName] has no pin $pin"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
          $old setDoNotTouch 0
          lappend relock $old
        }
        $iterm disconnect
      }
      $iterm connect [patch_net $net]
    }
    if {[string match SDFH* $cell]} {
      dict set new_flops $name $best
      dict set is_new $best 1
      foreach pin {SI SE CLK} {
        set iterm [$best findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend relock $old
          }
          $iterm disconnect
        }
      }
    }
    report_line "metal_cell $name [$best getName] $cell [format %.2f [ord::dbu_to_microns $best_distance]]"
  }

  foreach move $patch_moves {
    lassign $move old_name new_name
    set old [patch_net $old_name]
    set new [patch_net $new_name]
    set moved 0
    foreach iterm [$old getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $used_spares [$inst getName]]} continue
      if {"[$inst getName]/[[$iterm getMTerm] getName]" in $patch_keeps} continue
      $iterm disconnect
      $iterm connect $new
      incr moved
    }
    report_line "metal_move $old_name $new_name $moved"
  }

  # A used spare flop takes the clock leaf and the scan enable of the nearest scan flop.
  set scan_enables {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend scan_enables $inst
    }
  }
  # A leaf counts only if the tree above it reaches the clock port through buffers alone, with no clock gate.
  proc ungated_leaf {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk"} {
          return 1
        }
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
      set net NULL
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL"} {
        return 0
      }
    }
    return 0
  }
  set ungated {}
  foreach other $scan_enables {
    set leaf [[$other findITerm CLK] getNet]
    if {![dict exists $ungated $leaf]} {
      dict set ungated $leaf [ungated_leaf $leaf]
    }
  }
  dict for {name flop} $new_flops {
    set nearest NULL
    set best_distance inf
    foreach other $scan_enables {
      if {![dict get $ungated [[$other findITerm CLK] getNet]]} continue
      set gap [distance [centre $flop] [centre $other]]
      if {$gap < $best_distance} {
        set best_distance $gap
        set nearest $other
      }
    }
    set enable [$flop findITerm SE]
    $enable disconnect
    $enable connect [[$nearest findITerm SE] getNet]
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect [[$nearest findITerm CLK] getNet]
    report_line "metal_clock $name [[[$nearest findITerm CLK] getNet] getName] from [$nearest getName]"
  }
  report_line "cells_copied 0"
  report_line "registers_added 0"
  foreach net [lsort -unique $relock] {
    $net setDoNotTouch 1
  }
  report_line "spares_used [dict size $used_spares]"
  set scan_flops $scan_enables
}

# SCAN CHAINS
# Each chain is followed from its scan input, from SI to SI, through the port buffer and the buffers and
# inverter pairs that repair put into it.
proc next_scan_flop {net} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return NULL
}

set chain_of {}
set chain_length {}
set chains 0
while {[set port [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  while {[set flop [next_scan_flop $net]] ne "NULL"} {
    if {[dict exists $chain_of $flop]} {
      error "scan chain $chains runs into [$flop getName] a second time"
    }
    dict set chain_of $flop $chains
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_length $chains $length
  report_line "scan_chain $chains frozen_flops $length"
  incr chains
}
if {!$chains || [dict size $chain_of] != [llength $scan_flops]} {
  error "the chains hold [dict size $chain_of] of [llength $scan_flops] scan flops"
}

# SCAN LINKS
# A new flop goes into the link between two scan flops that its detour lengthens least. Links at the chain
# ends stay as they are, so each chain keeps its ports and their buffers. The chains must stay balanced, so
# each takes new flops up to the shortest length that the new count allows, and the few left over go one a
# chain.
set total [expr {[tcl::mathop::+ {*}[dict values $chain_length]] + [dict size $new_flops]}]
set shortest [expr {$total / $chains}]
set spare [expr {$total - $shortest * $chains}]
set links {}
foreach inst $scan_flops {
  if {![dict exists $chain_of $inst]} continue
  set net [[$inst findITerm SI] getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![dict exists $chain_of [$driver getInst]]} continue
  lappend links [list [$driver getInst] $inst [dict get $chain_of $inst]]
}

dict for {name flop} $new_flops {
  set place [centre $flop]
  set best -1
  set best_cost inf
  set index 0
  foreach link $links {
    lassign $link from to chain
    set length [dict get $chain_length $chain]
    if {$length < $shortest || ($spare > 0 && $length == $shortest)} {
      set from_place [centre $from]
      set to_place [centre $to]
      set cost [expr {[distance $from_place $place] + [distance $place $to_place] - [distance $from_place $to_place]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
    }
    incr index
  }
  if {$best < 0} {
    error "no scan link with room for register $name"
  }
  lassign [lindex $links $best] from to chain
  if {[dict get $chain_length $chain] == $shortest} {
    incr spare -1
  }
  dict incr chain_length $chain
  set link_net [[$to findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [new_name $name/QN Net]]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $link_net
  [$to findITerm SI] disconnect
  [$to findITerm SI] connect $output
  set links [lreplace $links $best $best [list $from $flop $chain] [list $flop $to $chain]]
  report_line "scan $name chain $chain after [$from getName] before [$to getName]"
}
dict for {chain length} $chain_length {
  report_line "scan_chain $chain flops $length"
}

global_connect
global_route -end_incremental

# REPAIR
# The frozen cells, and the frozen nets whose pins are as they were, are marked dont_touch, so that repair
# sizes and buffers only the new logic. Repair runs only where the design misses the margins.
estimate_parasitics -global_routing
timing_summary global_route

proc worst_slacks {} {
  list [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
}

lassign [worst_slacks] setup hold
if {!$metal_only && ($setup < $setup_margin_ps || $hold < $hold_margin_ps)} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![$net isDoNotTouch] && [dict exists $frozen_nets $name] && [dict get $frozen_nets $name] eq [net_pins $net]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  global_route -start_incremental
  if {$setup < $setup_margin_ps} {
    repair_timing -setup -setup_margin $setup_margin_ps -skip_cell_moves -skip_placing_again
  }
  if {$hold < $hold_margin_ps} {
    repair_timing -hold -hold_margin $hold_margin_ps -skip_cell_moves -skip_placing_again
  }
  legalise
  global_route -end_incremental
  foreach object $held {
    $object setDoNotTouch 0
  }
  estimate_parasitics -global_routing
  timing_summary repaired
}

if {$cell_prefix ne ""} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen_cells $name] && ![string match $cell_prefix* $name]} {
      $inst rename $cell_prefix$name
    }
  }
}

# CHANGES
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $frozen_cells $name] cell location orient
  if {$cell ne [[$inst getMaster] getName]} {
    incr resized
    report_line "resized $name $cell [[$inst getMaster] getName]"
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    report_line "moved $name"
  }
}

# REROUTE
# The wires of every net whose pins changed, or whose cells moved or changed size, are taken away, and the
# router draws them again from the incremental global route.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne [net_pins $net]} {
    lappend rerouted $net
  }
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

destroy_wires $rerouted
report_line "nets_rerouted [llength $rerouted]"

# The router can stop on a pin without access (DRT-1231) of a net that the ECO did not touch, beside a new
# cell. The wires of every net within 2 um of a new or repaired cell are then taken away too, and it runs again.
set drc_file [stage_file eco_drc rpt]
if {[catch {detailed_route -output_drc $drc_file -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  report_line "route_retry $message"
  set reach [ord::microns_to_dbu 2.0]
  set areas {}
  foreach inst [$block getInsts] {
    if {![dict exists $frozen_cells [$inst getName]]} {
      set box [$inst getBBox]
      lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set neighbours {}
  foreach inst [$block getInsts] {
    if {![dict exists $frozen_cells [$inst getName]]} continue
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set neighbours $net 1
          }
        }
        break
      }
    }
  }
  destroy_wires [dict keys $neighbours]
  report_line "nets_rerouted_on_retry [dict size $neighbours]"
  detailed_route -output_drc $drc_file -verbose 1
}
set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
report_line "route_violations $violations"

# TIMING AFTER
extract_parasitics -for_timing
timing_summary after
report_coverage_timing after

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1
}
set channel [open [stage_file eco_paths rpt] w]
puts $channel $paths
close $channel

report_area_summary

# FILL
# The frozen fillers go back where nothing new stands, and fresh ones close the remaining gaps.
if {!$metal_only} {
  set taken {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_cells $name] && [dict get $frozen_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach filler $fillers {
    lassign $filler name cell x y orient
    set filler_master [master $cell]
    set right [expr {$x + [$filler_master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $filler_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  filler_placement -prefix [expr {$cell_prefix ne "" ? "${cell_prefix}FILLER_" : "ECO_FILLER_"}] $filler_masters
  check_placement
  global_connect
  report_line "fillers_restored $restored"
}

set filled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    incr filled
  }
}
report_line "fillers $filled"
report_line "cells_added $added"
set spares_touched 0
set final_spares [spare_state]
dict for {name state} $frozen_spares {
  if {$metal_only && [dict exists $used_spares $name]} continue
  if {![dict exists $final_spares $name] || [dict get $final_spares $name] ne $state} {
    incr spares_touched
    report_line "spare_touched $name"
  }
}
report_line "spares_touched $spares_touched"
if {$spares_touched} {
  error "the ECO changed $spares_touched spare cells that it did not use"
}
report_line "cells_resized $resized"
report_line "cells_moved $moved"

# REMOVED CELLS
set channel [open [stage_file eco_removed txt] w]
foreach name $removed {
  puts $channel $name
  report_line "removed $name"
}
close $channel

# FINAL DATABASE
write_db [stage_file final]
write_def [stage_file final def]
write_verilog -remove_cells [concat $filler_masters $tap_cell] [file join $build_dir $level.v]

# PARASITICS
extract_parasitics
write_spef [file join $build_dir $level.spef]

# GDS
stream_gds [stage_file final def] [file join $build_dir $level.gds]

close_report

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
set passes 0

proc fail {item text} {
  global failures
  incr failures
  puts "FAIL $item: $text"
}

proc pass {item text} {
  global passes
  incr passes
  puts "pass $item: $text"
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

set stage_db $::env(STAGE_DB)
require_file $stage_db
read_db $stage_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# TARGETS
# Utilisation is the sign-off definition (cells, taps and macros over the core), held at placement.
set utilisation_target 53.0
set utilisation_tolerance 2.0
set halo 2.0
set largest_channel 12.0
set largest_fanout 64
set chains 8

proc master_of {inst} {
  [$inst getMaster] getName
}

proc macros_of {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[master_of $inst] eq $cell} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grow {box by} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

proc close_to {a b} {
  expr {abs($a - $b) < 0.002}
}

# ROUTING LAYERS
# The settings' highest signal and clock layers and every pin must keep to the sign-off limits' top layer,
# and the grid must reach its supply layer.
set limits_file $root_dir/signoff/$level.limits.toml
require_file $limits_file
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(M\d)"} $limits -> top_layer]
    || ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(M\d)"} $limits -> supply_layer]} {
  fail layers "no top_layer and top_supply_layer under \[routing\] in $limits_file"
  set top_layer M0
  set supply_layer M0
}
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}
set signal_top [lindex [split $signal_layers($level) -] end]
set clock_top [lindex [split $clock_layers($level) -] end]
if {[layer_number $signal_top] != [layer_number $top_layer]} {
  fail layers "signal layers $signal_layers($level) end at $signal_top, the limit is $top_layer"
} else {
  pass layers "signal layers $signal_layers($level)"
}
if {[layer_number $clock_top] > [layer_number $top_layer]} {
  fail layers "clock layers $clock_layers($level) pass $top_layer"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} {
        incr high_pins
      }
    }
  }
}
if {$high_pins} {
  fail layers "$high_pins signal pin shapes above $top_layer"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [lsort -unique [lmap shape [$wire getShapes] {
      expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}
    }]] {
    if {$layer ne "" && [layer_number $layer] > [layer_number $top_layer]} {
      incr high_wires
    }
  }
}
if {$high_wires} {
  fail layers "$high_wires signal nets wired above $top_layer"
}
set supply_top 0
foreach net {VDD VSS} {
  set found [$block findNet $net]
  if {$found eq "NULL"} {
    fail layers "no supply net $net"
    continue
  }
  foreach swire [$found getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set supply_top [expr {max($supply_top, [layer_number [[$box getTechLayer] getName]])}]
      }
    }
  }
}
if {$supply_top != [layer_number $supply_layer]} {
  fail layers "the grid reaches M$supply_top, the supply layer is $supply_layer"
} else {
  pass layers "grid up to $supply_layer"
}

# MACROS AND KEEP-OUTS
# No row and no cell lies within the halo of a macro.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [$inst getName] [box_um [$inst getBBox]]]
  }
}
set row_faults 0
foreach row [$block getRows] {
  set row_box [box_um [$row getBBox]]
  foreach entry $macro_boxes {
    if {[overlaps $row_box [grow [lindex $entry 1] [expr {$halo - 0.001}]]]} {
      incr row_faults
    }
  }
}
set cell_faults 0
set cell_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [box_um [$inst getBBox]]
  lappend cell_boxes $box
  foreach entry $macro_boxes {
    if {[overlaps $box [grow [lindex $entry 1] [expr {$halo - 0.001}]]]} {
      incr cell_faults
    }
  }
}
if {$row_faults || $cell_faults} {
  fail keepouts "$row_faults rows and $cell_faults cells within $halo um of a macro"
} else {
  pass keepouts "no row or cell within $halo um of the [llength $macro_boxes] macros"
}

# UTILISATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[um [$box dx]] * [um [$box dy]]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# PINS
proc pin_box {bterm} {
  set boxes [lmap bpin [$bterm getBPins] { $bpin getBBox }]
  if {[llength $boxes] != 1} {
    return {}
  }
  box_um [lindex $boxes 0]
}

proc pin_edge {bterm} {
  set die [box_um [[ord::get_db_block] getDieArea]]
  set box [pin_box $bterm]
  if {![llength $box]} {
    return none
  }
  lassign $box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  if {[close_to $y0 $dy0]} { return south }
  if {[close_to $y1 $dy1]} { return north }
  if {[close_to $x0 $dx0]} { return west }
  if {[close_to $x1 $dx1]} { return east }
  return inside
}

proc pin_x {bterm} {
  lassign [pin_box $bterm] x0 y0 x1 y1
  expr {($x0 + $x1) / 2.0}
}

proc base_name {name} {
  regsub {\[\d+\]$} $name {} name
  return $name
}

# Expects the edge, and optionally a stretch of the die's width given as shares, for each pattern of ports.
proc check_sides {rules} {
  set block [ord::get_db_block]
  set width [um [[$block getDieArea] dx]]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set matched 0
    foreach rule $rules {
      lassign $rule pattern edge low high
      if {![string match $pattern [base_name $name]]} continue
      set matched 1
      set side [pin_edge $bterm]
      if {$side ne $edge} {
        fail pins "$name is on the $side edge, not $edge"
      } elseif {$low ne "" && ([pin_x $bterm] < $low * $width || [pin_x $bterm] > $high * $width)} {
        fail pins "$name at x [format %.2f [pin_x $bterm]] lies outside [expr {$low * 100}]% to [expr {$high * 100}]% of the south edge"
      } else {
        dict incr ::sides_seen "$edge $pattern"
      }
      break
    }
    if {!$matched} {
      fail pins "$name has no rule for its side"
    }
  }
}

# SCAN CHAINS
# Chains are traced from net to net through buffers and inverters. Each step must reach exactly one scan
# input, lockup latch, slice scan pin or scan output port.
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [master_of $inst]
}

proc chain_ends {net} {
  set found {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set cell [master_of $inst]
      if {[string match SDF* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $cell] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {$cell eq "rsm_slice" && [string match scan_in* $pin]} {
        lappend found [list slice $inst $pin]
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return unknown
}

proc output_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

# Walks one chain from a net to the next slice pin or scan output, recording each flop. Returns the flops
# counted, the clock of the last flop, whether a lockup latch closes the run, the last flop and the end.
proc walk_chain {k net clock} {
  global visited
  set flops 0
  set latch_clock ""
  set last ""
  while 1 {
    set ends [chain_ends $net]
    if {[llength $ends] != 1} {
      fail chains "chain $k forks or breaks after $flops flops: [llength $ends] next elements"
      return [list $flops $clock 0 $last broken]
    }
    lassign [lindex $ends 0] kind inst pin
    switch $kind {
      flop {
        if {[dict exists $visited [$inst getName]]} {
          fail chains "chain $k visits [$inst getName] twice"
          return [list $flops $clock 0 $last broken]
        }
        dict set visited [$inst getName] $k
        set own [clock_of [$inst findITerm CLK]]
        if {$clock ne "" && $own ne $clock && $latch_clock ne $clock} {
          fail chains "chain $k goes from $clock to $own at [$inst getName] without a lockup latch"
        }
        set clock $own
        set latch_clock ""
        set last $inst
        incr flops
        set net [output_of $inst QN]
      }
      latch {
        set latch_clock [clock_of [$inst findITerm CLK]]
        if {$latch_clock ne $clock} {
          fail chains "chain $k has a lockup latch [$inst getName] on $latch_clock after a $clock flop"
        }
        set net [output_of $inst Q]
      }
      slice - port {
        if {$last ne "" && [regexp {meta_q\\?\[0} [$last getName]]} {
          fail chains "chain $k ends on the synchroniser stage [$last getName]"
        }
        return [list $flops $clock [expr {$latch_clock ne ""}] $last [lindex $ends 0]]
      }
    }
    if {$net eq "NULL"} {
      fail chains "chain $k stops at an unconnected output after $flops flops"
      return [list $flops $clock 0 $last broken]
    }
  }
}

if {$level eq "rsm_slice"} {

  # SLICE UTILISATION
  if {abs($utilisation - $utilisation_target) > $utilisation_tolerance} {
    fail utilisation "[format %.2f $utilisation]%, the target is $utilisation_target% within $utilisation_tolerance"
  } else {
    pass utilisation "[format %.2f $utilisation]% of [format %.0f $core_area] um2"
  }

  # SLICE MACROS
  # The bitmap sits at the west edge above the pin band, mirrored so that its pins face east. The coverage
  # banks stack at the east edge above the retirement register file, all unmirrored, pins facing west.
  set core_box [box_um $core]
  lassign $core_box cx0 cy0 cx1 cy1
  set bitmap [macros_of fakeram7_64x256]
  set banks [macros_of fakeram_256x64]
  set retire [macros_of fakeregfile_64x64]
  if {[llength $bitmap] != 1 || [llength $banks] != 2 || [llength $retire] != 1} {
    fail macros "expected 1 bitmap, 2 coverage banks and 1 register file, found [llength $bitmap], [llength $banks], [llength $retire]"
  } else {
    lassign [box_um [$bitmap getBBox]] x0 y0 x1 y1
    if {[$bitmap getOrient] ne "MY" || ![close_to $x0 $cx0] || $y0 - $cy0 < 5.0 || $y0 - $cy0 > 15.0} {
      fail macros "bitmap [$bitmap getName] is [$bitmap getOrient] at [format {%.2f %.2f} $x0 $y0]"
    } else {
      pass macros "bitmap MY at the west edge, [format %.2f [expr {$y0 - $cy0}]] um above the core's foot"
    }
    lassign [box_um [$retire getBBox]] rx0 ry0 rx1 ry1
    if {[$retire getOrient] ne "R0" || ![close_to $rx1 $cx1]} {
      fail macros "register file [$retire getName] is [$retire getOrient] with its east side at [format %.2f $rx1]"
    } else {
      pass macros "register file R0 at the east edge"
    }
    set below $ry1
    foreach bank $banks {
      lassign [box_um [$bank getBBox]] bx0 by0 bx1 by1
      if {[$bank getOrient] ne "R0" || ![close_to $bx1 $cx1] || $by0 < $below} {
        fail macros "coverage bank [$bank getName] is [$bank getOrient] at [format {%.2f %.2f} $bx0 $by0], not stacked at the east edge"
      } else {
        pass macros "coverage bank R0 at the east edge from y [format %.2f $by0]"
      }
      set below $by1
    }
  }

  # SLICE PINS
  # All on the south edge, in the order of the slice port table of the interface document.
  set spec $root_dir/doc/interface.rst
  require_file $spec
  set channel [open $spec]
  set text [read $channel]
  close $channel
  set start [string first "\nSlice level\n" $text]
  set table [string first ".. list-table::" $text $start]
  set order {}
  if {$start < 0 || $table < 0} {
    fail pins "no slice port table in $spec"
  } else {
    foreach line [lrange [split [string range $text $table end] \n] 1 end] {
      if {[regexp {^\S} $line]} break
      if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
        foreach {-> name} [regexp -all -inline {``([a-z_]+)``} $cell] {
          lappend order $name
        }
      }
    }
  }
  if {[llength $order] < 10} {
    fail pins "only [llength $order] port names read from the slice port table"
  }
  set spans {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set group [base_name $name]
    if {[pin_edge $bterm] ne "south"} {
      fail pins "$name is on the [pin_edge $bterm] edge"
      continue
    }
    if {$group ni $order} {
      fail pins "$name is not in the slice port table"
      continue
    }
    set x [pin_x $bterm]
    if {[dict exists $spans $group]} {
      lassign [dict get $spans $group] low high
      dict set spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
      dict set spans $group [list $x $x]
    }
  }
  set previous ""
  set in_order 1
  foreach group $order {
    if {![dict exists $spans $group]} {
      fail pins "no pin of $group"
      set in_order 0
      continue
    }
    if {$previous ne "" && [lindex [dict get $spans $group] 0] <= [lindex [dict get $spans $previous] 1]} {
      fail pins "$group starts west of the end of $previous"
      set in_order 0
    }
    set previous $group
  }
  if {$in_order} {
    pass pins "[dict size $spans] port groups on the south edge in the interface's order"
  }

  # SLICE CHAINS
  set visited {}
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail chains "scan_in\[$k\] is not connected"
      continue
    }
    lassign [walk_chain $k [$port getNet] ""] flops clock latched last end
    if {$end eq "broken"} continue
    lassign $end kind name
    if {$kind ne "port" || $name ne "scan_out\[$k\]"} {
      fail chains "chain $k ends at $kind $name, not scan_out\[$k\]"
    }
    lappend lengths $flops
  }
}

if {$level eq "rsm_top"} {

  # SLICES
  # Four unmirrored slices in a row above the spine, u_slice0 to u_slice3 from west to east, with channels
  # of at most 12 um, and nothing placed beside or between them.
  set slice_boxes {}
  for {set index 0} {$index < 4} {incr index} {
    set slice [$block findInst u_slice$index]
    if {$slice eq "NULL" || [master_of $slice] ne "rsm_slice"} {
      fail slices "no u_slice$index"
      continue
    }
    if {[$slice getOrient] ne "R0"} {
      fail slices "u_slice$index is [$slice getOrient]"
    }
    lappend slice_boxes [box_um [$slice getBBox]]
  }
  if {[llength $slice_boxes] == 4} {
    set spine [lindex $slice_boxes 0 1]
    set widest 0.0
    for {set index 1} {$index < 4} {incr index} {
      lassign [lindex $slice_boxes [expr {$index - 1}]] px0 py0 px1 py1
      lassign [lindex $slice_boxes $index] x0 y0 x1 y1
      if {![close_to $y0 $spine]} {
        fail slices "u_slice$index stands at y $y0, not $spine"
      }
      set gap [expr {$x0 - $px1}]
      set widest [expr {max($widest, $gap)}]
      if {$gap <= 0 || $gap > $largest_channel} {
        fail slices "the channel west of u_slice$index is [format %.3f $gap] um"
      }
    }
    pass slices "four R0 slices above a spine of [format %.2f $spine] um, channels up to [format %.3f $widest] um"
    set beside 0
    foreach box $cell_boxes {
      if {[lindex $box 3] > $spine} {
        incr beside
      }
    }
    if {$beside} {
      fail keepouts "$beside cells stand above the spine"
    } else {
      pass keepouts "no cell above the spine"
    }

    # SPINE MACROS
    # The token banks face the middle of the spine: bank 0 mirrored on the west side, bank 1 unmirrored.
    set width [um [$die dx]]
    set banks [macros_of fakeram_256x64]
    set state [macros_of fakeregfile_128x64]
    foreach inst [concat $banks $state] {
      if {[lindex [box_um [$inst getBBox]] 3] > $spine} {
        fail macros "[$inst getName] reaches above the spine"
      }
    }
    if {[llength $banks] != 2 || [llength $state] != 1} {
      fail macros "expected two token banks and one acknowledge-state register file"
    } else {
      lassign $banks bank0 bank1
      set centre0 [expr {([lindex [box_um [$bank0 getBBox]] 0] + [lindex [box_um [$bank0 getBBox]] 2]) / 2}]
      set centre1 [expr {([lindex [box_um [$bank1 getBBox]] 0] + [lindex [box_um [$bank1 getBBox]] 2]) / 2}]
      if {[$bank0 getOrient] ne "MY" || $centre0 > $width / 2 || [$bank1 getOrient] ne "R0" || $centre1 < $width / 2} {
        fail macros "token banks are [$bank0 getOrient] at x [format %.1f $centre0] and [$bank1 getOrient] at x [format %.1f $centre1]"
      } else {
        pass macros "token bank 0 MY west of the middle, bank 1 R0 east of it"
      }
      set centre [expr {([lindex [box_um [$state getBBox]] 0] + [lindex [box_um [$state getBBox]] 2]) / 2}]
      if {$centre > $width / 4} {
        fail macros "the acknowledge state lies at x [format %.1f $centre], not in the west quarter"
      } else {
        pass macros "acknowledge state in the west quarter"
      }
    }
  }

  # TOP PINS
  set sides_seen {}
  check_sides {
    {desc_* west}
    {cmp_* east}
    {re_* south 0.0 0.25}
    {axi_* south 0.33 0.67}
    {clk south 0.33 0.67}
    {axi_clk south 0.33 0.67}
    {rst_n south 0.33 0.67}
    {axi_rst_n south 0.33 0.67}
    {scan_* south}
  }
  dict for {rule count} $sides_seen {
    pass pins "$count ports $rule"
  }

  # TOP CHAINS
  # Chain k runs from scan_in[k] through the four slices in order, then through the top's own flops to
  # scan_out[k].
  set visited {}
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail chains "scan_in\[$k\] is not connected"
      continue
    }
    lassign [walk_chain $k [$port getNet] ""] flops clock latched last end
    if {$end eq "broken"} continue
    set top_flops $flops
    for {set index 0} {$index < 4} {incr index} {
      lassign $end kind inst pin
      if {$kind ne "slice" || [$inst getName] ne "u_slice$index" || $pin ne "scan_in\[$k\]"} {
        fail chains "chain $k reaches $kind [lrange $end 1 end], not u_slice$index/scan_in\[$k\]"
        set end broken
        break
      }
      if {$clock ne "clk" && $clock ne "" && !$latched} {
        fail chains "chain $k enters u_slice$index from a $clock flop without a lockup latch"
      }
      set net [output_of $inst "scan_out\[$k\]"]
      if {$net eq "NULL"} {
        fail chains "u_slice$index/scan_out\[$k\] is not connected"
        set end broken
        break
      }
      if {$index < 3} {
        set ends [chain_ends $net]
        if {[llength $ends] != 1} {
          fail chains "u_slice$index/scan_out\[$k\] reaches [llength $ends] elements"
          set end broken
          break
        }
        set end [lindex $ends 0]
      } else {
        lassign [walk_chain $k $net clk] flops clock latched last end
        incr top_flops $flops
      }
    }
    if {$end eq "broken"} continue
    lappend lengths $top_flops
    if {[lindex $end 0] ne "port" || [lindex $end 1] ne "scan_out\[$k\]"} {
      fail chains "chain $k leaves the top's flops for [lrange $end 0 1], not scan_out\[$k\]"
    }
  }
}

# SPARE CELLS
# A spare cell (named spare_*) whose outputs drive nothing is unused: every input must sit on a tie cell's net,
# and a spare flop is then on no chain. A used spare is ordinary logic and is checked as such. The groups'
# count and reach are the plan's.
proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [master_of [$iterm getInst]]]} {
      return 1
    }
  }
  return 0
}
set unused_spares {}
set spare_groups {}
set spare_faults 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  dict set spare_groups $group 1
  if {[string match TIE* [master_of $inst]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {$used} continue
  dict set unused_spares [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tied [$iterm getNet]]} {
      incr spare_faults
      if {$spare_faults <= 5} {
        fail spares "unused spare [$inst getName] has its [[$iterm getMTerm] getName] off a tie cell"
      }
    }
  }
}
set least_groups(rsm_slice) 30
set least_groups(rsm_top) 15
# The placement stage inserts the groups after its setup repair, so a database of an earlier stage (STAGE, as
# make names it) must hold none, and one of placement or later at least the plan's count.
if {![info exists ::env(STAGE)]} {
  fail spares "STAGE is not set, so the spare rule cannot tell whether the groups should be in yet"
} elseif {[lsearch -exact {floorplan scan_replace power_grid global_place scan_stitch} $::env(STAGE)] >= 0} {
  if {[dict size $spare_groups]} {
    fail spares "[dict size $spare_groups] spare groups before the placement stage inserts them ($::env(STAGE))"
  } else {
    pass spares "none at stage $::env(STAGE), before the placement stage inserts them"
  }
} elseif {[dict size $spare_groups] < $least_groups($level)} {
  fail spares "[dict size $spare_groups] spare groups, the plan asks for at least $least_groups($level)"
} elseif {!$spare_faults} {
  pass spares "[dict size $spare_groups] groups, [dict size $unused_spares] unused spares all tied"
}

# CHAIN COVERAGE
# Every scan flop is in one chain, the chains differ by one flop at most, and only the asynchronously
# cleared first stages of the reset synchronisers are flops without scan. Unused spare flops are on no chain.
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  set cell [master_of $inst]
  if {[dict exists $unused_spares [$inst getName]]} continue
  if {[string match SDF* $cell]} {
    incr scan_flops
    if {![dict exists $visited [$inst getName]]} {
      lappend unchained [$inst getName]
    }
  } elseif {[string match DFF* $cell] || [string match ASYNC_DFF* $cell]} {
    if {![regexp {meta_q\\?\[} [$inst getName]] || [$inst findITerm RESETN] eq "NULL"} {
      fail chains "flop [$inst getName] ($cell) has no scan"
    }
  }
}
if {[llength $unchained]} {
  fail chains "[llength $unchained] scan flops are in no chain, such as [join [lrange [lsort $unchained] 0 4] {, }]"
}
if {[llength $lengths] == $chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    fail chains "chains hold $shortest to $longest flops"
  } else {
    pass chains "$chains chains of $shortest to $longest flops cover all $scan_flops scan flops"
  }
} else {
  fail chains "[llength $lengths] of $chains chains traced"
}

# SCAN ENABLE
# scan_en reaches every scan flop (unused spares aside) and clock gate through buffers alone, no net of its tree driving more
# than the stated fanout.
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail scan_en "the port is not connected"
} else {
  set reached {}
  set widest 0
  set buffers 0
  set pending [list [$port getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr sinks
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        dict set reached "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
    }
    set widest [expr {max($widest, $sinks)}]
  }
  set missing 0
  foreach inst [$block getInsts] {
    set cell [master_of $inst]
    if {[dict exists $unused_spares [$inst getName]]} continue
    if {[string match SDF* $cell] || [string match ICG* $cell] || $cell eq "rsm_slice"} {
      set pin [expr {$cell eq "rsm_slice" ? "scan_en" : "SE"}]
      if {![dict exists $reached "[$inst getName]/$pin"]} {
        incr missing
      }
    }
  }
  if {$missing} {
    fail scan_en "$missing scan enable pins are not reached from the port"
  } elseif {$widest > $largest_fanout} {
    fail scan_en "a net of its tree drives $widest pins, over $largest_fanout"
  } else {
    pass scan_en "[dict size $reached] pins through $buffers buffers, largest fanout $widest"
  }
}

# VERDICT
if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures findings, $passes passes, [file tail $stage_db]"
  exit 1
}
puts "FLOORPLAN CHECK PASSED: $passes items, [file tail $stage_db]"

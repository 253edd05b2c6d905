source [file join [file dirname [info script]] settings.tcl]

load_stage 4_global_place
open_report 5_scan_stitch

set block [ord::get_db_block]
set chains 8
set main_clock clk
set buffer_cell BUFx2_ASAP7_75t_R
set lockup_cell DLLx1_ASAP7_75t_R

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc new_cell {cell name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Keeps a new cell at a port inside the core.
proc beside_pin {bterm} {
  lassign [pin_centre $bterm] x y
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]] + 1.0), [ord::dbu_to_microns [$core xMax]] - 2.0)}]
  set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]] + 0.5), [ord::dbu_to_microns [$core yMax]] - 1.0)}]
  list $x $y
}

# Removes a cell whose outputs drive nothing, then the drivers that this leaves without loads.
proc remove_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [driver_of $net]
    if {!$loads && $driver ne "NULL"} {
      remove_dead [$driver getInst]
    }
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# Frees an output port of what the netlist ties it to and returns its own net.
proc free_output_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      $driver disconnect
      remove_dead $inst
    }
    if {[llength [$net getITerms]] == 0} {
      return $net
    }
  }
  if {$net ne "NULL"} {
    $bterm disconnect
  }
  set net [new_net ${name}_port]
  $bterm connect $net
  return $net
}

# CLOCK DOMAINS
# A flop's clock is traced back through buffers, inverters and clock gates to its port. An odd
# number of inverters marks the falling edge.
proc clock_of {net} {
  global clock_cache
  if {[info exists clock_cache($net)]} {
    return $clock_cache($net)
  }
  set start $net
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock_cache($start) [expr {$inverted ? "[$bterm getName]~" : [$bterm getName]}]
        return $clock_cache($start)
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      if {[regexp {^(INV|CKINV)} $cell]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  error "clock of net [$start getName] does not trace back to a port"
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan flop [$inst getName] is stitched already"
  }
  set clock [clock_of $clock_net]
  if {[string match *~ $clock]} {
    error "scan flop [$inst getName] is clocked on the falling edge"
  }
  lappend flops [list $inst $clock {*}[centre $inst]]
}
if {[llength $flops] < $chains} {
  error "only [llength $flops] scan flops"
}

# ORDER BY LOCATION
# The flops are cut into two strips for each chain, parallel to the long side of the die and holding equal
# counts. Each strip is walked along its length, the second of a pair back the way the first came, so a
# chain starts and ends at the same short edge: the south edge of a slice, next to its scan ports, and the
# west end of the spine at the top.
set die [$block getDieArea]
set tall [expr {[$die dy] >= [$die dx]}]
set strips [expr {2 * $chains}]
set across {}
foreach flop $flops {
  lassign $flop inst clock x y
  lappend across [list [expr {$tall ? $x : $y}] [expr {$tall ? $y : $x}] [$inst getName] $flop]
}
set across [lsort -real -index 0 [lsort -index 2 $across]]
set total [llength $across]
set ordered {}
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * $total / $strips}]
  set last [expr {($strip + 1) * $total / $strips - 1}]
  set run [lsort -real -index 1 [lrange $across $first $last]]
  if {$strip % 2} {
    set run [lreverse $run]
  }
  foreach entry $run {
    lappend ordered [lindex $entry 3]
  }
}

# DOMAIN ORDER
# Within a chain the flops of the main clock come first, since at the top the chain arrives from the
# slices on that clock, and each other clock's flops follow in a run of their own. Every run but the last
# ends on a lockup latch of its clock. The last run goes straight to the scan output, because a latch
# there would hold the data for half a cycle and miss the port's budget.
proc domain_runs {members} {
  global main_clock
  set runs {}
  foreach flop $members {
    dict lappend runs [lindex $flop 1] $flop
  }
  set order [lsort [lsearch -all -inline -not -exact [dict keys $runs] $main_clock]]
  if {[dict exists $runs $main_clock]} {
    set order [linsert $order 0 $main_clock]
  }
  lmap clock $order { dict get $runs $clock }
}

# STITCH
# SI joins the QN net of the flop before it. Each chain's ends get a buffer at their ports. At the top the
# chain runs from scan_in[k] through the four slices as the netlist connects them, then from the last
# slice's scan_out[k] through the top's own flops to the port. The slices' scan inputs therefore keep the
# drivers that the RTL gives them, and equivalence can compare them.
set lockups 0
set chain_wire 0.0
for {set k 0} {$k < $chains} {incr k} {
  set first [expr {$k * $total / $chains}]
  set last [expr {($k + 1) * $total / $chains - 1}]
  set runs [domain_runs [lrange $ordered $first $last]]

  if {$level eq "rsm_slice"} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [new_net "scan_in\[$k\]"]
      $port connect $port_net
    }
    set head [new_cell $buffer_cell scan_in_buffer_$k {*}[beside_pin $port]]
    [$head findITerm A] connect $port_net
    set previous [new_net scan_in_buffered_$k]
    [$head findITerm Y] connect $previous
    set position [pin_centre $port]
  } else {
    set last_slice [$block findInst u_slice3]
    set previous [[$last_slice findITerm "scan_out\[$k\]"] getNet]
    set port [$block findBTerm "scan_out\[$k\]"]
    set port_net [$port getNet]
    if {$previous eq "NULL" || $port_net eq "NULL"} {
      error "u_slice3/scan_out\[$k\] or scan_out\[$k\] is not connected"
    }
    if {$port_net eq $previous} {
      $port disconnect
      set port_net [new_net "scan_out_port_$k"]
      $port connect $port_net
      set tail_input ""
    } else {
      set port_driver [driver_of $port_net]
      if {$port_driver eq "NULL"} {
        error "scan_out\[$k\] has no driver"
      }
      set tail_input [[$port_driver getInst] findITerm A]
      if {$tail_input eq "NULL" || [$tail_input getNet] ne $previous} {
        error "scan_out\[$k\] is not buffered straight from u_slice3/scan_out\[$k\]"
      }
      $tail_input disconnect
    }
    set position [centre $last_slice]
  }

  set length 0
  set clocks {}
  set run_index 0
  foreach run $runs {
    foreach flop $run {
      lassign $flop inst clock x y
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      set chain_wire [expr {$chain_wire + abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
      set position [list $x $y]
      incr length
    }
    lappend clocks $clock
    incr run_index
    if {$run_index < [llength $runs]} {
      set clock_net [[$inst findITerm CLK] getNet]
      set latch [new_cell $lockup_cell scan_lockup_${k}_$run_index {*}$position]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $clock_net
      set previous [output_net $latch Q]
      incr lockups
    }
  }

  if {$level eq "rsm_slice"} {
    set port_net [free_output_port "scan_out\[$k\]"]
    set port [$block findBTerm "scan_out\[$k\]"]
    set tail [new_cell $buffer_cell scan_out_buffer_$k {*}[beside_pin $port]]
    [$tail findITerm A] connect $previous
    [$tail findITerm Y] connect $port_net
  } elseif {$tail_input ne ""} {
    $tail_input connect $previous
  } else {
    set tail [new_cell $buffer_cell scan_out_buffer_$k {*}[beside_pin $port]]
    [$tail findITerm A] connect $previous
    [$tail findITerm Y] connect $port_net
  }
  report_line "chain $k flops $length clocks [join $clocks ,] first [[lindex $runs 0 0 0] getName] last [$inst getName]"
}

detailed_placement
global_connect

# SCAN ENABLE
# The enable goes free in the flow, so that shift paths are timed and repaired; placement buffers it.
report_line "scan_flops $total"
report_line "lockup_latches $lockups"
report_line "chain_wire_um [format %.0f $chain_wire]"
dict for {key value} [scan_enable_tree] {
  report_line "scan_en_$key $value"
}

write_db [stage_file 5_scan_stitch]
close_report

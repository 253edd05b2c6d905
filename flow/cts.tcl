source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] measures.tcl]

load_stage 6_place
open_report 7_cts

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Clock buffers are LVT, which gives the shortest insertion without counting against the SLVT share.
set root_buffer BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set tree_skew 25

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Port registers of each interface, whose clock arrivals must stay near their mean.
set interfaces(rsm_slice) {
  acks {clk {ack_valid ack_data[*] ack_credit}}
  descriptors {clk {desc_valid desc_data[*] desc_credit}}
  tokens {clk {tok_*}}
  configuration {clk {cfg_* err_status}}
  completions {clk {cmp_valid cmp_data[*] cmp_credit}}
  reset {clk rst_n}
  scan {clk {scan_in[*] scan_out[*]}}
}
set interfaces(rsm_top) {
  descriptors {clk {desc_*}}
  completions {clk {cmp_*}}
  reliability_engine {clk {re_*}}
  axi {axi_clk {axi_*}}
  scan {clk {scan_in[*] scan_out[*]}}
}

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well before the registers around them.
# Their clock pins are taken off the clock net here and joined to the nearest register leaf after the tree.
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match fake* [[$inst getMaster] getName]]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
report_line "macro_clock_pins [llength $macro_clocks]"

# CLOCK TREE
# At the top the slices' clock pins are sinks with the insertion delay of their timing views, so the trunk
# along the spine reaches them earlier than the top's own registers by that much.
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -max_skew $tree_skew

# Each SRAM gets a buffer of its own beside its clock pins, fed from the net above a leaf buffer of ungated
# registers. Hung straight on a leaf, its 25 fF pins would slow that leaf's registers by tens of
# picoseconds. Among the leaves within reach, the one is taken that brings the SRAM closest to the mean
# clock arrival of the registers, because the coverage banks also time against each other.
set macro_buffer BUFx16f_ASAP7_75t_L
set macro_reach [ord::microns_to_dbu 40.0]

# Whether a clock net is reached from the clock port through buffers alone, with no clock gate on the way.
proc ungated {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$port getNet] eq $net} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set leaves {}
set sample_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} continue
  set in [$inst findITerm A]
  set out [$inst findITerm Y]
  if {$in eq "NULL" || $out eq "NULL" || [$out getNet] eq "NULL" || [$in getNet] eq "NULL"} continue
  if {[[$out getNet] getSigType] ne "CLOCK"} continue
  set flop NULL
  foreach sink [[$out getNet] getITerms] {
    if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
      set flop $sink
    }
  }
  if {$flop eq "NULL"} continue
  lappend sample_pins [get_pins [pin_name $flop]]
  if {[ungated [$in getNet] $clock_port]} {
    lappend leaves [list [$in getNet] [centre_of [$inst getBBox]] [$inst getName] [get_pins [pin_name $in]]]
  }
}
if {[llength $macro_clocks] && ![llength $leaves]} {
  error "the clock tree has no register leaf for the macro clock pins"
}

estimate_parasitics -placement
set times {}
foreach pin $sample_pins {
  set time [clock_arrival $pin slow clk]
  if {$time ne ""} {
    lappend times $time
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
report_line "register_clock_mean_ps slow [format %.1f $register_mean]"

set by_macro {}
foreach iterm $macro_clocks {
  dict lappend by_macro [[$iterm getInst] getName] $iterm
}
dict for {name pins} $by_macro {
  set place [centre_of [[lindex $pins 0] getBBox]]
  set best {}
  foreach leaf $leaves {
    set gap [distance $place [lindex $leaf 1]]
    if {![llength $best] || $gap < [lindex $best 1]} {
      set best [list $leaf $gap]
    }
  }
  lassign $best leaf gap
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] macro_clock_buffer_[regsub -all {[^A-Za-z0-9]+} $name _]]
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $leaf 0]
  set net [odb::dbNet_create $block [$buffer getName]_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # The buffer's own delay is what the SRAM adds to the net it hangs on.
  estimate_parasitics -placement
  set macro_pin [get_pins [pin_name [lindex $pins 0]]]
  set own [expr {[clock_arrival $macro_pin slow clk] - [clock_arrival [lindex $leaf 3] slow clk]}]
  set want [expr {$register_mean - $own}]
  set chosen $leaf
  set miss {}
  foreach candidate $leaves {
    if {[distance $place [lindex $candidate 1]] > $macro_reach} continue
    set off [expr {abs([clock_arrival [lindex $candidate 3] slow clk] - $want)}]
    if {![llength $miss] || $off < $miss} {
      set miss $off
      set chosen $candidate
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $chosen 0]
  estimate_parasitics -placement
  set arrival [clock_arrival $macro_pin slow clk]
  report_line "macro_clock $name [llength $pins] pins beside [lindex $chosen 2] [format %.1f [ord::dbu_to_microns [distance $place [lindex $chosen 1]]]] um arrival_ps [format %.1f $arrival]"
}
detailed_placement
global_connect

# AXI CLOCK DELAY
# axi_clk and clk come from one source and their transfers are single-cycle paths, but the AXI tree is far
# smaller than that of clk. Buffers at its root bring its registers to the mean arrival of the core's.
proc mean_arrival {pins corner clock} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

if {$level eq "rsm_top"} {
  set core_registers [port_registers {desc_* cmp_* re_*}]
  set axi_registers [port_registers {axi_*}]
  set axi_port [$block findBTerm axi_clk]
  set delay_buffer BUFx4f_ASAP7_75t_L
  estimate_parasitics -placement
  for {set count 0} {$count < 40} {incr count} {
    set gap [expr {[mean_arrival $core_registers slow clk] - [mean_arrival $axi_registers slow axi_clk]}]
    if {$gap < 12.0} break
    insert_buffer -net [[$axi_port getNet] getName] -buffer_cell $delay_buffer \
      -buffer_name axi_clock_delay_$count -net_name axi_clock_delay_$count
    estimate_parasitics -placement
  }
  detailed_placement
  report_line "axi_clock_delay buffers $count gap_ps [format %.1f $gap]"
}

# PORT BUDGETS ON THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_summary before_repair

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so a shift path crossed leaves at almost
# every other flop. Timing derates both sides of such a path over the tree below their common buffer, which
# cost those paths up to 20 ps of hold at the fast corner. Each run of one clock is now walked leaf by leaf,
# the leaves in the tree's own order, so that a crossing goes to a sibling leaf, and each leaf's flops in the
# stitched order.
set chains 8

# The next element of a chain after a net: a scan flop, a lockup latch or the buffer at the scan output, reached
# through the buffers and inverters that repair put on the way, with the number of inversions.
proc chain_next {net tail} {
  set found {}
  set seen {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$iterm eq $tail} {
        lappend found [list tail $inst $inverted]
      } elseif {[string match SDF* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[string match DLL* $cell] && $pin eq "D"} {
        lappend found [list latch $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next [expr {[regexp {^(INV|CKINV)} $cell] ? !$inverted : $inverted}]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "a scan chain forks or breaks at net [$net getName]: [llength $found] next elements"
  }
  if {[lindex $found 0 2]} {
    error "a scan chain inverts between its elements at net [$net getName]"
  }
  return [lindex $found 0]
}

# The clock tree above a net, root first, as a sort key.
proc tree_key {net} {
  global tree_keys
  if {[info exists tree_keys($net)]} {
    return $tree_keys($net)
  }
  set key {}
  set start $net
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set key [linsert $key 0 [$inst getName]]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  set tree_keys($start) $key
  return $key
}

proc chain_head {k} {
  global level
  set block [ord::get_db_block]
  if {$level eq "rsm_slice"} {
    return [[$block findBTerm "scan_in\[$k\]"] getNet]
  }
  return [[[$block findInst u_slice3] findITerm "scan_out\[$k\]"] getNet]
}

# The buffers and inverters that repair put on a shift path lose their loads when the path moves. Returns how
# many went.
proc remove_unloaded {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  $output disconnect
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  set driver NULL
  set loads 0
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  set count 1
  if {!$loads && ![llength [$input getBTerms]] && $driver ne "NULL" && [regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
    incr count [remove_unloaded [$driver getName]]
  }
  return $count
}

estimate_parasitics -placement
set crossings_before 0
set crossings_after 0
set freed {}
proc chain_tail {k} {
  set port_net [[[ord::get_db_block] findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "scan_out\[$k\] has no buffer to end chain $k on"
}

# Runs of one chain: the net before each run, its flops, and the pin that the run's last flop feeds.
proc chain_runs {k} {
  set tail [chain_tail $k]
  set net [chain_head $k]
  set runs {}
  set run {}
  set run_head {}
  while 1 {
    lassign [chain_next $net $tail] kind inst
    if {$kind eq "tail"} {
      lappend runs [list $run_head $run $tail]
      return $runs
    }
    if {$kind eq "latch"} {
      lappend runs [list $run_head $run [$inst findITerm D]]
      set run {}
      set run_head {}
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {![llength $run]} {
      set run_head [[$inst findITerm SI] getNet]
    }
    lappend run $inst
    set net [[$inst findITerm QN] getNet]
  }
}

for {set k 0} {$k < $chains} {incr k} {
  set runs [chain_runs $k]
  set length_before [tcl::mathop::+ {*}[lmap entry $runs { llength [lindex $entry 1] }]]
  foreach entry $runs {
    lassign $entry head members continuation
    if {![llength $members]} continue
    set ordered {}
    foreach inst $members {
      lappend ordered [list [join [tree_key [[$inst findITerm CLK] getNet]] " "] $inst]
    }
    set ordered [lmap entry [lsort -dictionary -index 0 $ordered] { lindex $entry 1 }]

    # A chain must not end on a synchroniser's first stage.
    set last [lindex $ordered end]
    if {[regexp {meta_q\\?\[0} [$last getName]]} {
      set ordered [linsert [lrange $ordered 0 end-1] end-1 $last]
    }

    foreach inst $members {
      set si [$inst findITerm SI]
      set driver NULL
      foreach iterm [[$si getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      $si disconnect
      if {$driver ne "NULL" && [regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
        lappend freed [$driver getName]
      }
    }
    foreach iterm [[$continuation getNet] getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend freed [[$iterm getInst] getName]
      }
    }
    set previous_leaf ""
    foreach inst $members {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings_before
      }
      set previous_leaf $leaf
    }
    set previous_leaf ""
    set net $head
    foreach inst $ordered {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings_after
      }
      set previous_leaf $leaf
    }
    $continuation disconnect
    $continuation connect $net
  }
  set length_after [tcl::mathop::+ {*}[lmap entry [chain_runs $k] { llength [lindex $entry 1] }]]
  if {$length_after != $length_before} {
    error "chain $k holds $length_after flops after its new order, $length_before before"
  }
}
set removed 0
foreach name [lsort -unique $freed] {
  incr removed [remove_unloaded $name]
}
report_line "scan_order leaf_crossings $crossings_before to $crossings_after buffers_removed $removed"

# MACRO CLOCK OFFSET
# SRAM and register-file inputs must hold 50 ps past their clock at every corner, more than the launching
# registers' clock to output gives at the fast corner. Each macro's clock buffer moves up the tree to a net
# that clocks it earlier by what its inputs' hold lacks, as far as the setup of those inputs allows.
set macro_hold_target_ps 3.0
set macro_setup_keep_ps 40.0
set shift_reach [ord::microns_to_dbu 60.0]
set trunk {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [string match macro_clock_buffer_* [$inst getName]]} continue
  set in [$inst findITerm A]
  set out [$inst findITerm Y]
  if {[$in getNet] eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
  if {[ungated [$in getNet] $clock_port]} {
    lappend trunk [list [$in getNet] [centre_of [$inst getBBox]] [$inst getName] [get_pins [pin_name $in]]]
  }
}
estimate_parasitics -placement
foreach trunk_entry $trunk {
  lappend trunk_arrivals [clock_arrival [lindex $trunk_entry 3] fast clk]
}
foreach buffer [$block getInsts] {
  if {![string match macro_clock_buffer_* [$buffer getName]]} continue
  set clock_net [[$buffer findITerm Y] getNet]
  set macro_clock_pin [lindex [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  set macro [$macro_clock_pin getInst]
  set inputs [get_pins -quiet -of_objects [get_cells [$macro getName]] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs { get_full_name $pin }] {/(clk|rclk|wclk)$}]
  set hold_path [lindex [find_timing_paths -to [get_pins $inputs] -path_delay min -scenes fast -group_path_count 1] 0]
  set setup_path [lindex [find_timing_paths -to [get_pins $inputs] -path_delay max -scenes slow -group_path_count 1] 0]
  set hold [get_property $hold_path slack]
  set setup [get_property $setup_path slack]
  set shift [expr {min($macro_hold_target_ps - $hold, $setup - $macro_setup_keep_ps)}]
  if {$shift <= 0} {
    report_line "macro_clock_offset [$macro getName] hold_ps [format %.1f $hold] setup_ps [format %.1f $setup] shift_ps 0"
    continue
  }
  set driver_pin [get_pins [pin_name [$buffer findITerm A]]]
  set now [clock_arrival $driver_pin fast clk]
  set want [expr {$now - $shift}]
  set place [centre_of [$buffer getBBox]]
  set chosen {}
  set miss {}
  foreach candidate $trunk arrival $trunk_arrivals {
    if {$arrival eq "" || [distance $place [lindex $candidate 1]] > $shift_reach || $arrival > $now} continue
    set off [expr {abs($arrival - $want)}]
    if {![llength $miss] || $off < $miss} {
      set miss $off
      set chosen $candidate
    }
  }
  if {![llength $chosen]} {
    report_line "macro_clock_offset [$macro getName] hold_ps [format %.1f $hold] setup_ps [format %.1f $setup] no earlier net within reach"
    continue
  }
  set before [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $chosen 0]
  estimate_parasitics -placement
  set hold_after [get_property [lindex [find_timing_paths -to [get_pins $inputs] -path_delay min -scenes fast -group_path_count 1] 0] slack]
  set setup_after [get_property [lindex [find_timing_paths -to [get_pins $inputs] -path_delay max -scenes slow -group_path_count 1] 0] slack]
  if {$hold_after <= $hold || $setup_after < $macro_setup_keep_ps} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $before
    estimate_parasitics -placement
    report_line "macro_clock_offset [$macro getName] hold_ps [format %.1f $hold] setup_ps [format %.1f $setup] kept, beside\
      [lindex $chosen 2] hold_ps [format %.1f $hold_after] setup_ps [format %.1f $setup_after]"
    continue
  }
  report_line "macro_clock_offset [$macro getName] hold_ps [format %.1f $hold] to [format %.1f $hold_after]\
    setup_ps [format %.1f $setup] to [format %.1f $setup_after] beside [lindex $chosen 2] earlier_ps [format %.1f [expr {$now - [clock_arrival [lindex $chosen 3] fast clk]}]]"
}
detailed_placement

# TIMING REPAIR
# Setup binds at the slow corner and hold at both. The hold margin is how far the placement estimate read
# above sign-off's hold at the fast corner on release 2.0's layouts (95th percentile, 2.7 ps in the slice and
# 2.8 ps at the top). Hold repair otherwise also pads every end that meets hold narrowly, and aims past the
# margin: the ends that miss it are aimed at it and no others are touched.
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 3 -hold_missed_only -hold_beyond 0
detailed_placement
check_placement
global_connect

# MEASURES
estimate_parasitics -placement
report_timing_summary
report_clock_summary after_repair
report_port_registers $interfaces($level)
if {$level eq "rsm_top"} {
  foreach slice [get_cells u_slice*] {
    set pin [get_pins [get_full_name $slice]/clk]
    report_line "slice_clock_pin [get_full_name $slice] slow [format %.1f [clock_arrival $pin slow clk]] fast [format %.1f [clock_arrival $pin fast clk]]"
  }
}
report_area_summary

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1
  report_clock_skew
}
set channel [open [stage_file 7_cts_paths rpt] w]
puts $channel $paths
close $channel

write_db [stage_file 7_cts]
close_report

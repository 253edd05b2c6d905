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

# TIMING REPAIR
# Setup binds at the slow corner and hold at both. The margins cover the difference to extracted wires
# and the few picoseconds that flat timing loses inside a slice.
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 12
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

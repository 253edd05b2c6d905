source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan
open_report 2_scan_replace

set block [ord::get_db_block]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc connect {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "the design has no scan_en port net"
}
set scan_enable [$scan_port getNet]

# SCAN TWINS
# The kit's scan flops have QN only. A QN flop keeps its polarity in its twin; a Q flop gets its twin
# with an inverter behind it, so the stored value is unchanged.
set twin_of {
  DFFHQNx1 {SDFHx1 QN}
  DFFHQNx2 {SDFHx2 QN}
  DFFHQNx3 {SDFHx3 QN}
  DFFHQx4  {SDFHx4 Q}
}

# The synchroniser's first two stages are cleared asynchronously and have no scan twin.
set kept {}
set swapped {}
set inverters 0
set area_before 0.0
set area_after 0.0

foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(DFF\w*|ASYNC_DFF\w*)_ASAP7_75t_(R|L|SL)$} $cell -> base vt]} {
    continue
  }
  if {[string match DFFASR* $base] || [string match ASYNC* $base]} {
    if {![regexp {meta_q\\?\[} [$inst getName]]} {
      error "asynchronous flop [$inst getName] is not in a reset synchroniser"
    }
    lappend kept [$inst getName]
    continue
  }
  if {![dict exists $twin_of $base]} {
    error "flop [$inst getName] of cell $cell has no scan twin"
  }
  lassign [dict get $twin_of $base] twin output
  set twin_master [master ${twin}_ASAP7_75t_$vt]

  set name [$inst getName]
  set clock [iterm_net $inst CLK]
  set data [iterm_net $inst D]
  set out [iterm_net $inst $output]
  set area_before [expr {$area_before + [master_area [$inst getMaster]]}]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin_master $name]
  connect $flop CLK $clock
  connect $flop D $data
  connect $flop SE $scan_enable
  if {$output eq "QN"} {
    connect $flop QN $out
  } else {
    set inverted [odb::dbNet_create $block ${name}_qn]
    connect $flop QN $inverted
    set inverter [odb::dbInst_create $block [master INVx2_ASAP7_75t_$vt] ${name}_q]
    connect $inverter A $inverted
    connect $inverter Y $out
    incr inverters
  }
  set area_after [expr {$area_after + [master_area $twin_master]}]
  dict incr swapped "$base $twin"
}

global_connect

dict for {pair count} $swapped {
  report_line "swapped $pair $count"
}
report_line "scan_flops [tcl::mathop::+ 0 {*}[dict values $swapped]]"
report_line "inverters_added $inverters"
report_line "kept_asynchronous [llength $kept]"
foreach name $kept {
  report_line "kept $name"
}
report_line "flop_area_um2 [format {%.1f %.1f} $area_before $area_after]"
report_area_summary

write_db [stage_file 2_scan_replace]
close_report

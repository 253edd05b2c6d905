source [file join [file dirname [info script]] settings.tcl]

read_physical
read_libraries
require_file $build_dir/synth.v
read_verilog $build_dir/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $site]
  if {$found ne "NULL"} {
    set site_width [ord::dbu_to_microns [$found getWidth]]
    set row_height [ord::dbu_to_microns [$found getHeight]]
    break
  }
}

# Slice pins sit on M5 tracks, so slices are placed on a step of both the M5 pitch and the site width.
set m5_pitch 0.048
set slice_step 0.432
set macro_halo 2.0

proc instances_of {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc one_instance {cell count} {
  set found [instances_of $cell]
  if {[llength $found] != $count} {
    error "expected $count instances of $cell, found [llength $found]"
  }
  return $found
}

# SRAM and register-file pins are on M4, whose tracks run every 0.048 um, so these macros stand on a
# multiple of 2.16 um, which is also a whole number of rows. Off that step the router finds no access point
# on their pins.
proc put_macro {inst x y orient} {
  if {[string match fake* [[$inst getMaster] getName]]} {
    set y [expr {ceil($y / 2.16 - 1e-6) * 2.16}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  report_line "macro [$inst getName] [[$inst getMaster] getName] $orient [format {%.3f %.3f} $x $y]"
}

proc macro_size {cell} {
  set master [[ord::get_db] findMaster $cell]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Bus bits go west to east (or south to north) in ascending index.
proc ports_of {group} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $group} {
      lappend found [list -1 $bterm]
    } elseif {[regexp "^$group\\\[(\\d+)\\\]\$" $name -> bit]} {
      lappend found [list $bit $bterm]
    }
  }
  if {![llength $found]} {
    error "no port of group $group"
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Places the ports of the groups in order along one edge, evenly between first and last, each on a track.
proc place_edge {edge layer groups first last pitch offset} {
  global placed_ports
  set ports {}
  foreach group $groups {
    lappend ports {*}[ports_of $group]
  }
  set count [llength $ports]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
  if {$step < 2 * $pitch} {
    error "$count ports do not fit between $first and $last on $edge"
  }
  set die [[ord::get_db_block] getDieArea]
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]
  set index 0
  foreach bterm $ports {
    set along [expr {$offset + [snap [expr {$first + $index * $step - $offset}] $pitch]}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_y] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_x $along] }
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -force_to_die_boundary
    dict set placed_ports [$bterm getName] 1
    incr index
  }
  report_line "pins $edge $layer $count [format {%.3f %.3f} $first $last] [lindex $groups 0] .. [lindex $groups end]"
}

proc check_all_ports_placed {} {
  global placed_ports
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed_ports [$bterm getName]]} {
      error "port [$bterm getName] has no place in the floorplan"
    }
  }
}

set placed_ports {}
open_report 1_floorplan

if {$level eq "rsm_slice"} {

  # SLICE OUTLINE
  # The placed slice holds 4,704 um2 of cells and taps with its scan flops and repair, and the macros take
  # 3,195 um2, so 53% needs a core of 14,900 um2. 1,430 sites by 715 rows give 77.22 x 193.05 um
  # (14,907 um2) at about 1:2.5.
  set core_sites 1430
  set core_rows 715
  set margin 0.54
  set core_width [expr {$core_sites * $site_width}]
  set core_height [expr {$core_rows * $row_height}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl
  apply_routing_layers
  report_line "die_um [format {%.3f %.3f} $die_width $die_height]"
  report_line "core_um [format {%.3f %.3f %.3f %.3f} $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]"

  # SLICE MACROS
  # Macro pins are on the west edge in R0, so the west macro is mirrored and both sides face the datapath.
  # The south band of 38 rows holds the input queue and the port registers under the macros.
  set core_x0 $margin
  set core_y0 $margin
  set core_x1 [expr {$margin + $core_width}]
  set band [expr {38 * $row_height}]
  set gap [expr {2 * $macro_halo}]

  set bitmap [one_instance fakeram7_64x256 1]
  put_macro $bitmap $core_x0 [expr {$core_y0 + $band}] MY

  set retire [one_instance fakeregfile_64x64 1]
  lassign [macro_size fakeregfile_64x64] retire_width retire_height
  put_macro $retire [expr {$core_x1 - $retire_width}] [expr {$core_y0 + $band}] R0

  lassign [macro_size fakeram_256x64] bank_width bank_height
  set y [snap [expr {$core_y0 + $band + $retire_height + $gap}] $row_height]
  foreach bank [one_instance fakeram_256x64 2] {
    put_macro $bank [expr {$core_x1 - $bank_width}] $y R0
    set y [snap [expr {$y + $bank_height + $gap}] $row_height]
  }

  # SLICE PINS
  # Every port is on the south edge, in the interface's order from west to east.
  set slice_groups {
    ack_valid ack_data ack_credit
    desc_valid desc_data desc_credit
    tok_req_valid tok_req_addr
    tok_rsp_valid tok_rsp_waiting tok_rsp_progress tok_rsp_head
    tok_exp_valid tok_exp_peer tok_exp_slot tok_exp_msn
    cfg_valid cfg_write cfg_addr cfg_wdata
    cfg_rvalid cfg_rdata
    err_status
    clk rst_n
    scan_en scan_in scan_out
    cmp_valid cmp_data
    cmp_credit
  }
  place_edge south M5 $slice_groups 1.0 [expr {$die_width - 1.0}] $m5_pitch 0.012
  check_all_ports_placed

} else {

  # TOP OUTLINE
  # Four slices in a row above the spine. The channel is the least step of 0.432 um over 10 um.
  set slice_cell rsm_slice
  lassign [macro_size $slice_cell] slice_width slice_height
  set slice_pitch [expr {ceil(($slice_width + 10.0) / $slice_step - 1e-6) * $slice_step}]
  set channel [expr {$slice_pitch - $slice_width}]
  set edge_margin [expr {15 * $slice_step}]
  set margin 0.54
  set spine_height [expr {204 * $row_height}]
  set row_width [expr {2 * $edge_margin + 3 * $slice_pitch + $slice_width - 2 * $margin}]
  set core_sites [expr {int(ceil($row_width / $site_width - 1e-6))}]
  set die_width [expr {$core_sites * $site_width + 2 * $margin}]
  set core_rows [expr {int(ceil(($spine_height + $slice_height - $margin) / $row_height))}]
  set die_height [expr {$core_rows * $row_height + 2 * $margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  source $platform_dir/openRoad/make_tracks.tcl
  apply_routing_layers
  report_line "die_um [format {%.3f %.3f} $die_width $die_height]"
  report_line "slice_um [format {%.3f %.3f} $slice_width $slice_height]"
  report_line "channel_um [format %.3f $channel]"
  report_line "spine_um [format %.3f $spine_height]"

  # SLICES
  set index 0
  foreach slice [one_instance $slice_cell 4] {
    if {[$slice getName] ne "u_slice$index"} {
      error "slice $index is [$slice getName]"
    }
    set slice_x($index) [expr {$edge_margin + $index * $slice_pitch}]
    put_macro $slice $slice_x($index) $spine_height R0
    incr index
  }

  # SPINE MACROS
  # Token bank 0 sits under the channel between slices 0 and 1, bank 1 under that between slices 2 and 3,
  # both with their pins toward the sweeper and register file in the middle. The acknowledge state is at
  # the south-west, next to the ack merge and the reliability-engine pins, with its pins facing west.
  set core_y0 $margin
  lassign [macro_size fakeram_256x64] bank_width bank_height
  lassign [instances_of fakeram_256x64] bank0 bank1
  if {[llength [instances_of fakeram_256x64]] != 2} {
    error "expected two token banks"
  }
  set centre0 [expr {$slice_x(1) - $channel / 2.0}]
  set centre1 [expr {$slice_x(3) - $channel / 2.0}]
  put_macro $bank0 [snap [expr {$centre0 - $bank_width / 2.0}] $site_width] $core_y0 MY
  put_macro $bank1 [snap [expr {$centre1 - $bank_width / 2.0}] $site_width] $core_y0 R0

  set ack_state [one_instance fakeregfile_128x64 1]
  put_macro $ack_state [snap [expr {$edge_margin + 0.25 * $slice_width}] $site_width] \
    [expr {$core_y0 + 6 * $row_height}] R0

  # KEEP-OUTS
  # Nothing of the top is placed beside or between the slices. Its signals stay out of M7 over the slices
  # by a routing adjustment (see the settings), since an obstruction there would also stop the M7 straps.
  create_blockage -region [list $margin $spine_height [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  report_line "keepout placement above the spine [format {%.3f %.3f %.3f %.3f} $margin $spine_height [expr {$die_width - $margin}] [expr {$die_height - $margin}]]"

  # The wires into the slice pins turn along the spine's top edge, where the first trial route overflowed.
  # A soft blockage keeps global placement out of the band of 8 um under the slices. It is soft because
  # the taps stay in its rows.
  set band_low [expr {$spine_height - 8.0}]
  create_blockage -region [list $margin $band_low [expr {$die_width - $margin}] $spine_height] -soft
  report_line "keepout soft under the slices [format {%.3f %.3f} $band_low $spine_height]"

  # TOP PINS
  # Descriptors enter west and completions leave east, both within the spine. The reliability engine's
  # port is at the west end of the south edge and AXI4-Lite with the clocks and resets in its middle.
  set m4_pitch 0.048
  set spine_low [expr {$margin + 2.0}]
  set spine_high [expr {$spine_height - 3.0}]
  place_edge west M4 {desc_valid desc_ready desc_data} $spine_low $spine_high $m4_pitch 0.012
  place_edge east M4 {cmp_valid cmp_ready cmp_data} $spine_low $spine_high $m4_pitch 0.012
  set pin_step 0.48
  place_edge south M5 {re_tx_valid re_tx_data re_credit re_up} 3.0 [expr {3.0 + 66 * $pin_step}] $m5_pitch 0.012
  set scan_first [expr {3.0 + 70 * $pin_step}]
  place_edge south M5 {scan_en scan_in} $scan_first [expr {$scan_first + 8 * $pin_step}] $m5_pitch 0.012

  # The chains end in the last slice, so each scan output sits straight below that slice's own.
  set last_slice [$block findInst u_slice3]
  foreach bterm [ports_of scan_out] {
    set iterm [$last_slice findITerm [$bterm getName]]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0] -force_to_die_boundary
    dict set placed_ports [$bterm getName] 1
  }
  report_line "pins south M5 8 below u_slice3 scan_out"
  set axi_groups {
    axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb axi_bvalid axi_bready axi_bresp
    clk axi_clk rst_n axi_rst_n
    axi_arvalid axi_arready axi_araddr axi_rvalid axi_rready axi_rdata axi_rresp
  }
  set axi_first [expr {$die_width / 2.0 - 55 * $pin_step}]
  place_edge south M5 $axi_groups $axi_first [expr {$die_width / 2.0 + 54 * $pin_step}] $m5_pitch 0.012
  check_all_ports_placed
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# ROWS AND TAPS
# Rows stop 2 um from every macro. Row pieces under 14 um, as in the channels, get no tap and are removed.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

global_connect

report_line "rows [llength [$block getRows]]"
report_area_summary

write_db [stage_file 1_floorplan]
close_report

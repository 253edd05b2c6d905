source [file join [file dirname [info script]] settings.tcl]

load_stage 3_power_grid
open_report 4_global_place

# PORT BUFFERS
# Scan ports drive nothing yet. They get their buffers when the chains are stitched.
buffer_ports
global_connect

# ACK MERGE REGION
# Placed freely, the merge stage of the ack merge settled at the middle of the four slices' queues, east of
# token bank 0, and pulled slice 0's queue after it, so that slice 0's acks crossed that macro's column twice
# and the global routes overflowed over it. The merge stage and slice 0's queue are kept in a box beside the
# acknowledge-state register file, which the merge reads, near the engine's pins. The box is a fence for
# other cells, so it is kept to what those need.
if {$level eq "rsm_top"} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set state_box [$inst getBBox]
    }
  }
  set x0 [expr {[$state_box xMax] + [ord::microns_to_dbu 3.0]}]
  set y0 [[$block getCoreArea] yMin]
  set region [odb::dbRegion_create $block ack_merge]
  odb::dbBox_create $region $x0 $y0 [expr {$x0 + [ord::microns_to_dbu 30.0]}] [expr {$y0 + [ord::microns_to_dbu 18.0]}]
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set queue_s0 [regexp {^u_ack_merge\.g_slice\\?\[0\\?\]\.} $name]
    if {![[$inst getMaster] isBlock] && [string match u_ack_merge.* $name]
        && ($queue_s0 || ![string match u_ack_merge.g_slice* $name])} {
      $region addInst $inst
      incr members
    }
  }
  report_line "ack_merge_region_cells $members"
}

# GLOBAL PLACEMENT
# The cells fill about 43% of the slice's free rows. A target density of 0.50 keeps the per-peer window rows
# from packing tighter than the routes over them allow.
global_placement -timing_driven -density 0.50
detailed_placement
global_connect

# MEASURES
estimate_parasitics -placement
report_line "hpwl_um [format %.0f [design_hpwl]]"
report_timing_summary
report_area_summary

write_db [stage_file 4_global_place]
close_report

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_power_grid
open_report 4_global_place

# PORT BUFFERS
# Scan ports drive nothing yet. They get their buffers when the chains are stitched.
buffer_ports
global_connect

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

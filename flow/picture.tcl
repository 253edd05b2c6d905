source [file join [file dirname [info script]] settings.tcl]

read_physical
if {[info exists ::env(PICTURE_STAGE)]} {
  set picture_stage $::env(PICTURE_STAGE)
} else {
  set picture_stage final
}
read_def [stage_file $picture_stage def]

# PICTURE
# Supply wires and fillers are hidden, so that the macros, the pins, the cells and the signal routes show.
set width(rsm_slice) 280
set width(rsm_top) 800
save_image -width $width($level) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Misc/Scale bar} true} \
  -display_option {{Misc/Detailed view} true} \
  [file join $build_dir $level.png]

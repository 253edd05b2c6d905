source [file join [file dirname [info script]] settings.tcl]

read_physical
read_def [stage_file 6_place def]

# PICTURE
# Supply wires are hidden, so that the macros, the pins and the spread of the cells show.
set width(rsm_slice) 360
set width(rsm_top) 900
save_image -width $width($level) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  -display_option {{Misc/Detailed view} true} \
  [file join $build_dir $level.png]

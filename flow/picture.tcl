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

# SPARE CELLS
# A second picture of the same layout shows the spare groups alone: every other standard cell is taken out of
# the design in memory (nothing is written back), and the routes are hidden, so that the groups' spread over the
# rows and around the macros shows.
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
  set block [ord::get_db_block]
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr spares
    } elseif {![[$inst getMaster] isBlock]} {
      odb::dbInst_destroy $inst
    }
  }
  if {!$spares} {
    error "no spare_* cells in [stage_file $picture_stage def]"
  }
  save_image -width [expr {2 * $width($level)}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Misc/Scale bar} true} \
    -display_option {{Misc/Detailed view} true} \
    [file join $build_dir ${level}_spares.png]
  puts "spare cells drawn: $spares"
}

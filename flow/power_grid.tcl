source [file join [file dirname [info script]] settings.tcl]

load_stage 2_scan_replace
open_report 3_power_grid

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND LOW STRAPS
# Both levels share the cell rails on M1 and M2 and the M5 and M6 straps. Most of the drop is along the
# thin rails, so the M5 pairs stand every 10 rows (12% of M5): at 20 rows the slice's first estimate was
# over its 1% share. The M6 pairs, which are the slice's supply pins, stand every 20 rows (12% of M6).
if {$level eq "rsm_slice"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# TOP MESH
# M7 straps cross every M6 strap of the slices and of the spine. Their pitch is an eighth of the slice
# pitch, so every slice sees the same eight pairs and none straddles a slice edge. M8 and M9 form the
# mesh under the bumps, which land 50 um apart for each rail, on every other M9 strap of their net.
# The vias from M6 to M7 and from M8 to M9 are spread to the deck's cut spacing.
if {$level eq "rsm_top"} {
  set block [ord::get_db_block]
  set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set slice0_x [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] xMin]]
  set slice1_x [ord::dbu_to_microns [[[$block findInst u_slice1] getBBox] xMin]]
  set m7_pitch [expr {($slice1_x - $slice0_x) / 8.0}]
  set m7_offset [expr {fmod($slice0_x + 2.0 - $core_x0, $m7_pitch)}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_pitch -offset $m7_offset
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 6.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name slices -macro -cells rsm_slice -voltage_domains CORE
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
  report_line "m7_straps pitch [format %.3f $m7_pitch] offset [format %.3f $m7_offset]"
}

# MACROS
# The SRAM and register file supplies are M4 bars across the macro, met by the M5 straps.
define_pdn_grid -name memories -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [stage_file 3_power_grid_$net err]
  report_line "grid $net connected"
}

set block [ord::get_db_block]
set shapes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict incr shapes "$net via"
      } else {
        dict incr shapes "$net [[$box getTechLayer] getName]"
      }
    }
  }
}
dict for {key count} $shapes {
  report_line "shapes $key $count"
}

# Sign-off's feed points for the bumps must lie on these straps.
if {$level eq "rsm_top"} {
  foreach net {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend centres [format %.2f [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
        }
      }
    }
    report_line "m9_x $net [lsort -real -unique $centres]"
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "macro [$inst getName] has no $net"
    }
  }
}
report_line "macro supplies connected"

write_db [stage_file 3_power_grid]
close_report

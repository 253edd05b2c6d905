source [file join [file dirname [info script]] .. .. .. flow settings.tcl]

# A final database that misses each target of its level: at the slice every third cell turns SLVT and the
# placement report claims 56.5% and all spare groups but five are taken out, at the top u_slice3 moves 4 um east, which widens its channel to over 12 um.
# Both levels also get 500 um2 of unconnected buffers, far past either cell area target.
set stage_db $::env(STAGE_DB)
set bad_dir $::env(BAD_DIR)
require_file $stage_db
read_db $stage_db
set block [ord::get_db_block]
file mkdir $bad_dir

if {$level eq "rsm_slice"} {
  set index 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_R$} $name -> base] || [string match FILLER* $name] || [string match TAPCELL* $name]
        || [string match spare_* [$inst getName]]} continue
    if {[incr index] % 3} continue
    set slvt [[ord::get_db] findMaster ${base}_SL]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
      incr swapped
    }
  }
  puts "bad_targets: $swapped cells made SLVT"

  # all spare groups but the first five taken out
  set dropped 0
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && $group >= 5} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  puts "bad_targets: $dropped spare cells taken out"

  set channel [open $::env(PLACE_REPORT)]
  set text [read $channel]
  close $channel
  if {![regsub -line {^utilisation_pct\s+[\d.]+} $text {utilisation_pct 56.50} text]} {
    error "no utilisation_pct line in $::env(PLACE_REPORT)"
  }
  set channel [open [file join $bad_dir 6_place.rpt] w]
  puts -nonewline $channel $text
  close $channel
} else {
  set slice [$block findInst u_slice3]
  if {$slice eq "NULL"} {
    error "no u_slice3"
  }
  lassign [$slice getLocation] x y
  $slice setPlacementStatus PLACED
  $slice setLocation [expr {$x + [ord::microns_to_dbu 4.0]}] $y
  puts "bad_targets: u_slice3 moved 4 um east"
}

# extra cell area
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
if {$buffer eq "NULL"} {
  error "no BUFx24_ASAP7_75t_R in $stage_db"
}
set added 0.0
set index 0
while {$added < 500.0} {
  odb::dbInst_create $block $buffer bad_area_[incr index]
  set added [expr {$added + [ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
}
puts "bad_targets: $index buffers added, [format %.1f $added] um2"

write_db [file join $bad_dir final.odb]

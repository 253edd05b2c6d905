read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# PIN ORDER
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
place_pin -pin_name ack_valid -layer M5 -location [list [expr {$die_width - 0.3}] 0] -force_to_die_boundary

# MACRO ORIENTATION
# The bitmap keeps its place but loses its mirroring.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# BROKEN CHAIN
set flops [lsort [lmap inst [$block getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : ""}
}]]
set victim [$block findInst [lindex [lsearch -all -inline -not -exact $flops ""] 0]]
[$victim findITerm SI] disconnect
puts "cut [$victim getName] out of its chain"

# SPARE OFF ITS TIE
# An unused spare gate reads a functional net.
set spare [$block findInst spare_0_nand2x1_0]
set input [$spare findITerm A]
$spare setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect [[$victim findITerm QN] getNet]
puts "tied [$spare getName]/A to [[[$victim findITerm QN] getNet] getName]"

write_db $::env(BAD_DB)

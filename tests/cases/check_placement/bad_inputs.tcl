set good_db $::env(STAGE_DB)
set sdc_file $::env(SDC_FILE)
set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir

# CONSTRAINTS
# One output delay names a bus that does not exist, and another copy drops the delays of the ack outputs.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set pattern {get_ports {ack_valid ack_data[*]}}
if {[string first $pattern $text] < 0} {
  error "the constraints have no ack output delay to change"
}
set channel [open $bad_dir/unmatched.sdc w]
puts -nonewline $channel [string map [list $pattern {get_ports {ack_valid ack_data[*] ack_dta[*]}}] $text]
close $channel
set channel [open $bad_dir/unconstrained.sdc w]
set kept {}
foreach line [split $text \n] {
  if {[string first $pattern $line] < 0} {
    lappend kept $line
  }
}
puts -nonewline $channel [join $kept \n]
close $channel

# MACRO
# The retirement register file is moved onto a coverage bank and past the east edge of the core.
read_db $good_db
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "no retirement register file to move"
}
set origin [$moved getOrigin]
$moved setPlacementStatus PLACED
$moved setOrigin [ord::microns_to_dbu 70.0] [ord::microns_to_dbu 40.0]
$moved setPlacementStatus FIRM
write_db $bad_dir/macro.odb

$moved setPlacementStatus PLACED
$moved setOrigin {*}$origin
$moved setPlacementStatus FIRM

# SUPPLY
# One scan flop loses the connection of its power pin.
set cut ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set cut $inst
    break
  }
}
if {$cut eq ""} {
  error "no scan flop to disconnect"
}
set supply_net [[$cut findITerm VDD] getNet]
[$cut findITerm VDD] disconnect
write_db $bad_dir/supply.odb
puts "moved [$moved getName], cut [$cut getName]/VDD"

# UNCLOCKED REGISTER
# One functional scan flop loses its clock, so the unclocked pins outnumber the unused spare flops.
[$cut findITerm VDD] connect $supply_net
set cut ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set cut $inst
    break
  }
}
[$cut findITerm CLK] disconnect
write_db $bad_dir/unclocked.odb
puts "cut [$cut getName]/CLK"

source [file join [file dirname [info script]] .. .. .. flow settings.tcl]

# A copy of a finished database with the output of its first hold cell, by name, taken off its net
set stage_db $::env(STAGE_DB)
require_file $stage_db
read_db $stage_db
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[regexp {^([a-z0-9]+_)?hold[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} {
  error "no hold cells in $stage_db"
}
set inst [$block findInst [lindex [lsort -dictionary $names] 0]]
set output [$inst findITerm Y]
if {$output eq "NULL" || [$output getNet] eq "NULL"} {
  error "[$inst getName] has no output on a net"
}

$inst setDoNotTouch 0
[$output getNet] setDoNotTouch 0
set net_name [[$output getNet] getName]
$output disconnect
puts "cut_hold_cell: the output of [$inst getName] taken off $net_name"
write_db $::env(BAD_DB)

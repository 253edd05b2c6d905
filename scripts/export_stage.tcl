source [file join [file dirname [info script]] .. flow settings.tcl]

require_file $::env(STAGE_DB)
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

write_def $::env(STAGE_DEF)

# EQUIVALENCE NETLIST
# The scan outputs are taken off, since functional mode leaves them free, and cells without logic are left out.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {[string match CORE_WELLTAP* $type] || [string match CORE_SPACER* $type] || [string match ENDCAP* $type]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(STAGE_NETLIST)

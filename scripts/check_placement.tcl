source [file join [file dirname [info script]] .. flow settings.tcl]

set failures {}

proc fail {what} {
  global failures
  lappend failures $what
  puts "FAIL $what"
}

# Messages that the logger gives while a command runs, for the checks that look for warnings.
proc logged {script} {
  utl::redirectStringBegin
  set status [catch {uplevel 1 $script} result]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$status} {
    fail "command failed: $result"
  }
  return $text
}

set stage_db $::env(STAGE_DB)
require_file $stage_db
read_db $stage_db
read_libraries
set block [ord::get_db_block]

# CONSTRAINTS MATCH THE DESIGN
# Any warning while the SDC is read is a constraint that did not apply, most often a name that matches nothing.
set text [logged { read_sdc $sdc_file }]
foreach line [split $text "\n"] {
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
    fail "constraints: $line"
  }
}

# EVERY ENDPOINT CONSTRAINED
# The design is timed once beforehand, so that what the first update says of the libraries is not taken for a
# finding of the setup check.
logged { report_worst_slack -max }
set text [logged { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }]

# Before the chains are stitched, the scan input of a scan flop has no driver and no check. Those pins alone
# may stand as unconstrained, and only while they are unconnected.
set open_scan_inputs 0
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    incr open_scan_inputs
  }
}
# Unused spare flops (named spare_*) have their clock on a tie cell, so they, and only they, may stand as
# unclocked registers.
set tied_clocks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      incr tied_clocks
    }
  }
}
set listing ""
set excused 0
foreach line [split $text "\n"] {
  if {[regexp {There (?:are|is) (\d+) unclocked register/latch pins?} $line -> unclocked]} {
    if {$unclocked != $tied_clocks} {
      fail "timing setup: $unclocked unclocked register pins, of which $tied_clocks are unused spare flops"
    }
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> pin] && $listing eq "endpoints"} {
    if {[string match */SI $pin]} {
      incr excused
    } else {
      fail "unconstrained endpoint $pin"
    }
    continue
  }
  set listing ""
  if {[regexp {unconstrained endpoints} $line]} {
    set listing endpoints
  } elseif {[regexp -nocase {warning|no clock|loop} $line]} {
    fail "timing setup: $line"
  }
}
if {$tied_clocks} {
  puts "note: $tied_clocks unused spare flops have their clock tied"
}
if {$excused > $open_scan_inputs} {
  fail "$excused scan inputs are unconstrained, but only $open_scan_inputs are unconnected"
} elseif {$excused} {
  puts "note: $excused scan inputs of unstitched flops are not judged"
}

# MACROS
# A macro must be fixed, inside the core, on the manufacturing grid, in an orientation that keeps its pins on
# a vertical edge, and clear of every other macro.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid <= 0} {
  set grid 1
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "macros: the design holds none"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid at $x $y"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance must be on a supply net that the grid wires.
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
    if {![llength [$net getSWires]]} {
      fail "supply net [$net getName] has no grid"
    }
  }
}
if {![llength $supply_nets]} {
  fail "supplies: the design has no supply net"
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set iterm [$inst findITerm [$mterm getName]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
      if {[incr unconnected] <= 20} {
        fail "supply pin [$inst getName]/[$mterm getName] is not on a [string tolower [$mterm getSigType]] net"
      }
    }
  }
}
if {$unconnected > 20} {
  fail "[expr {$unconnected - 20}] more supply pins are unconnected"
}

# The cells are legalised in this session alone, so that their rail pins meet the grid; nothing is written.
logged { detailed_placement }
set text [logged { check_placement -verbose }]
foreach line [split $text "\n"] {
  if {[regexp {\[(WARNING|ERROR) DPL-[0-9]+\]} $line]} {
    fail "legal placement: $line"
  }
}
foreach net $supply_nets {
  set text [logged { set connected [check_power_grid -net $net] }]
  if {![info exists connected] || $connected != 1} {
    fail "supply net $net is not connected throughout"
  }
  unset -nocomplain connected
}

# VERDICT
if {[llength $failures]} {
  puts "PLACEMENT CHECK FAILED: [llength $failures] findings"
  exit 1
}
puts "PLACEMENT CHECK PASSED: [llength $macros] macros, supplies [join $supply_nets {, }]"

# CLOCK ARRIVALS
# The latency of a clock pin at one corner, midway between its early and late arrival, in ps.
proc clock_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  expr {($early + $late) / 2.0}
}

# The register clock pins that launch to or capture from the ports that match the pattern. Clock gates on
# the way are not registers and are left out.
proc port_registers {patterns} {
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set found {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      set name [get_full_name $pin]
      if {![regexp {^(.*)/[^/]+$} $name -> inst_name]} continue
      set clock [get_pins -quiet $inst_name/CLK]
      if {[llength $clock] && ![string match ICG* [get_property [get_cells $inst_name] ref_name]]} {
        dict set found $inst_name/CLK $clock
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      set name [get_full_name $pin]
      if {[string match */CLK $name] && ![string match ICG* [get_property [get_cells [file dirname $name]] ref_name]]} {
        dict set found $name $pin
      }
    }
  }
  dict values $found
}

# Mean and largest distance from it of the clock arrival at the registers of each interface, at each corner.
proc report_port_registers {interfaces} {
  dict for {name entry} $interfaces {
    lassign $entry clock patterns
    set pins [port_registers $patterns]
    if {![llength $pins]} {
      report_line "port_registers $name none"
      continue
    }
    foreach corner {slow fast} {
      set times {}
      foreach pin $pins {
        set time [clock_arrival $pin $corner $clock]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        report_line "port_registers $name $corner no_arrival"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set spread 0.0
      foreach time $times {
        set spread [expr {max($spread, abs($time - $mean))}]
      }
      report_line "port_registers $name $corner count [llength $times] mean_ps [format %.1f $mean] off_mean_ps [format %.1f $spread]"
    }
  }
}

# CLOCK SUMMARY
proc report_clock_summary {tag} {
  global level
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|CKINV)} $master]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr buffers
        break
      }
    }
  }
  report_line "clock_buffers $tag $buffers"
  foreach corner {slow fast} {
    with_output_to_variable text {report_clock_latency -clock clk -scenes $corner -digits 1}
    foreach line [split $text \n] {
      if {[regexp {\d} $line]} {
        report_line "clock_latency $tag $corner [string trim $line]"
      }
    }
    with_output_to_variable text {report_clock_skew -clock clk -scenes $corner -digits 1}
    foreach line [split $text \n] {
      if {[regexp {^\s*clk\s} $line] || [regexp -nocase {skew} $line]} {
        report_line "clock_skew $tag $corner [string trim $line]"
      }
    }
  }
}

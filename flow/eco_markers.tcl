# Router markers left by an ECO route, and the nets they name.
#
# marker_count FILE: the markers of a router report (-output_drc); a missing
# report is an error, never a zero.
# marker_nets FILE: the signal nets that the report's markers name as their
# sources. A source that names no net of the block (an instance, a pin's
# obstruction, a blockage) is left out; a net name that the block does not
# hold is an error. Clock and power nets are never returned.
# unroute_nets NETS: removes the wires of the nets, so that the next
# detailed route routes them again from their guides; returns the count.

proc marker_count {file} {
  if {![file exists $file]} {
    error "no router report $file"
  }
  set report [open $file]
  set count [regexp -all {violation type:} [read $report]]
  close $report
  return $count
}

proc marker_nets {file} {
  set block [ord::get_db_block]
  if {![file exists $file]} {
    error "no router report $file"
  }
  set report [open $file]
  set text [read $report]
  close $report
  set names {}
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
  }
  set nets [dict create]
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "router marker names net $name, which the block does not hold"
    }
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[dict exists $::eco_clock_net_names [$net getName]]} continue
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

proc unroute_nets {nets} {
  set removed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return $removed
}

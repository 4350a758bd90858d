source flow/handoff/corner.tcl

set sdc $::env(CHECK_SDC)
set slack_file [expr {[info exists ::env(CHECK_SLACK)] ? $::env(CHECK_SLACK) : ""}]
set tolerance 0.02

# The timer gives an unconstrained port the slack INF.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc main {} {
  global sdc slack_file tolerance

  read_corner_liberty $::env(HANDOFF_CORNER)
  read_kit_lefs
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(DESIGN_TOP)
  if {$slack_file ne "" && $::env(CHECK_SPEF) ne ""} {
    if {[catch {tee -variable messages [list read_spef $::env(CHECK_SPEF)]} message]} {
      puts "FAIL $::env(CHECK_SPEF) does not read: $message"
      return 1
    }
    if {[regexp {\[(WARNING|ERROR)[^\n]*} $messages found]} {
      puts "FAIL $::env(CHECK_SPEF): $found"
      return 1
    }
  }

  # UNMATCHED OBJECTS
  # A query that matches nothing is recorded even where the timer keeps
  # quiet, as with a filter.
  set ::unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks} {
    rename ::$command ::handoff_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::handoff_COMMAND {*}$args]
      if {![llength $found]} {
        lappend ::unmatched "COMMAND $args"
      }
      return $found
    }]
  }
  # Shift mode is read as the hand-off SDC was written (flow/shift_sdc.tcl).
  set read [list read_sdc $sdc]
  if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) eq "shift"} {
    source flow/shift_sdc.tcl
    set read [list with_shift_gates_through $read]
  }
  if {[catch {tee -variable messages $read} message]} {
    puts "FAIL $sdc does not read: $message"
    return 1
  }
  set failed 0
  foreach line [split $messages \n] {
    if {[regexp {\[(WARNING|ERROR)|^(Warning|Error)} $line]} {
      puts "FAIL $sdc: $line"
      set failed 1
    }
  }
  foreach query $::unmatched {
    puts "FAIL $sdc: no object for $query"
    set failed 1
  }
  if {$failed} {
    return 1
  }
  puts "PASS $sdc reads on $::env(CHECK_NETLIST) with no warning and no unmatched object"
  if {$slack_file eq ""} {
    return 0
  }

  # PORT SLACKS
  # Every port must keep the setup and hold slack it had under the project's
  # own SDC on the final database.
  set input [open $slack_file]
  set expected [split [string trim [read $input]] \n]
  close $input
  set ports [::handoff_get_ports *]
  if {[llength $expected] != [llength $ports]} {
    puts "FAIL $slack_file lists [llength $expected] ports, the netlist has [llength $ports]"
    return 1
  }
  set worst 0.0
  set mismatches 0
  foreach line $expected {
    if {[llength $line] != 3} {
      puts "FAIL $slack_file: unreadable line: $line"
      return 1
    }
    lassign $line name setup hold
    set port [::handoff_get_ports -quiet $name]
    if {[llength $port] != 1} {
      puts "FAIL $slack_file: no port $name in the netlist"
      return 1
    }
    foreach {side reference} [list max $setup min $hold] {
      set value [get_property $port slack_$side]
      if {$value eq $reference} {
        set matched 1
      } elseif {[finite $value] && [finite $reference]} {
        set difference [expr {abs($value - $reference)}]
        set worst [expr {max($worst, $difference)}]
        set matched [expr {$difference <= $tolerance}]
      } else {
        set matched 0
      }
      if {!$matched} {
        incr mismatches
        if {$mismatches <= 20} {
          puts "FAIL $name slack_$side $value ps, $reference ps under the project's SDC"
        }
      }
    }
  }
  if {$mismatches} {
    puts "FAIL $mismatches port slacks differ by more than $tolerance ps"
    return 1
  }
  puts [format "PASS %d ports keep their setup and hold slack, largest difference %.3f ps" [llength $expected] $worst]
  return 0
}

if {[catch main failed]} {
  puts "FAIL SDC check could not run: $failed"
  exit 2
}
exit $failed

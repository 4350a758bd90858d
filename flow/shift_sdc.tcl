# Shift-mode constraints for the project's own timing sessions: the flow's
# stages that time shift mode and the hand-off SDC and its check.

# SHIFT MODE THROUGH THE GATES
# The shift constraints hold scan_en at 1, and it reaches every region
# gate's test enable. The timer passes no rising edge through an ICG whose
# SE is held at 1, so it leaves every register behind a region gate
# without a clock in shift mode, where the sign-off command clocks them
# through the gate: on Run 8's routed database a session with the shift
# constraints alone found no path from any input port, and the sign-off
# command found scan_in[3] to a scheduler register's SI 2.5 ps short of
# hold (runs/closure.rst, Run 9). Here the shift constraints are read with
# that one constant moved from the port to the scan flops' own SE pins, so
# the chains still shift and the gates, left free, pass the clock. It is
# moved while the constraints are read, since the port budgets' reference
# register is chosen there from the clock arrivals of every register. The
# timer then sees every path that shift mode has, and those from scan_en's
# other loads as well.

# Evaluates a script that reads the shift constraints, with scan_en's
# constant moved as above, and returns how often it was moved.
proc with_shift_gates_through {script} {
  set ::shift_se_pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend ::shift_se_pins $pin
    }
  }
  if {![llength $::shift_se_pins]} {
    error "no scan flop SE pins found"
  }
  # The constraints are read inside the timer's namespace, and the global
  # command is an alias of the timer's, so both names are wrapped.
  set ::shift_scan_en_moved 0
  rename ::sta::set_case_analysis ::sta::shift_set_case_analysis
  rename ::set_case_analysis ::shift_set_case_analysis_alias
  proc ::shift_case_analysis {value objects} {
    if {$value eq "1" && [llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
      ::sta::shift_set_case_analysis 1 $::shift_se_pins
      incr ::shift_scan_en_moved
      return
    }
    ::sta::shift_set_case_analysis $value $objects
  }
  interp alias {} ::sta::set_case_analysis {} ::shift_case_analysis
  interp alias {} ::set_case_analysis {} ::shift_case_analysis
  set failed [catch {uplevel 1 $script} message options]
  interp alias {} ::sta::set_case_analysis {}
  interp alias {} ::set_case_analysis {}
  rename ::sta::shift_set_case_analysis ::sta::set_case_analysis
  rename ::shift_set_case_analysis_alias ::set_case_analysis
  if {$failed} {
    return -options $options $message
  }
  if {$::shift_scan_en_moved != 1} {
    error "the shift constraints held scan_en at 1 $::shift_scan_en_moved times, not once"
  }
  puts "shift mode: scan_en held at 1 on [llength $::shift_se_pins] scan flop SE pins instead of the port"
  return $::shift_scan_en_moved
}

# The flow's stages read the project's shift constraints so.
proc read_shift_sdc_through_gates {} {
  with_shift_gates_through {read_stage_sdc $::env(SHIFT_SDC)}
}

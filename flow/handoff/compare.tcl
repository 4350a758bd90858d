source flow/handoff/corner.tcl

set corner $::env(HANDOFF_CORNER)
set top $::env(DESIGN_TOP)
set inputs {fab_tx_valid fab_tx_data[0] lnk_fc_valid}
set outputs {lnk_flit_valid lnk_flit_data[0] fab_tx_ready[0]}

read_corner_liberty $corner
read_db $::env(FLOW_BUILD)/final.odb
read_spef $::env(HANDOFF_DIR)/$top.$corner.spef
read_sdc $::env(COMPARE_SDC)

# MODEL CONDITIONS
# The timing model is written without driving cells and derates, and
# its check margins leave out clock uncertainty.
if {$::env(COMPARE_BARE)} {
  unset_timing_derate
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
}

# PORT ARCS
# With a zero budget on the port, the setup requirement is the period less
# the setup slack, the hold requirement the negative hold slack and the
# clock-to-output delay the output's arrival.
set period [get_property [get_clocks clk_core] period]
foreach name $inputs {
  set port [get_ports $name]
  set_input_delay -clock clk_core 0 $port
  foreach edge {rise fall} {
    puts [format "ARC %s %s %s setup %.2f hold %.2f" $corner $name $edge \
      [expr {$period - [get_property $port slack_max_$edge]}] [expr {-[get_property $port slack_min_$edge]}]]
  }
}
foreach name $outputs {
  set port [get_ports $name]
  set_output_delay -clock clk_core 0 $port
  foreach edge {rise fall} {
    set arrivals {}
    foreach side {max min} {
      set path_end [find_timing_paths -path_delay $side -${edge}_to $port]
      lappend arrivals [sta::time_sta_ui [$path_end data_arrival_time]]
    }
    puts [format "ARC %s %s %s clock-to-output %.2f min %.2f" $corner $name $edge {*}$arrivals]
    # The wire from the port's driver to the pin: its delay is the port's
    # late arrival less the driver pin's (the wire does not invert). The
    # port's net has the port's name.
    set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "$name has [llength $drivers] driver pins, not one"
    }
    set driver_arrival [get_property $drivers arrival_max_$edge]
    puts [format "WIRE %s %s %s %.2f" $corner $name $edge [expr {[lindex $arrivals 0] - $driver_arrival}]]
  }
}

# REFERENCE REGISTERS
foreach name [expr {[info exists ::env(COMPARE_PINS)] ? $::env(COMPARE_PINS) : {}}] {
  set pin [get_pins $name]
  puts [format "PIN %s %s late %.2f early %.2f" $corner $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# SLEW SPLITS
# Sourced by the ECO session (flow/eco.tcl). A net whose far sinks are over
# the slew limit after the sizing rounds gets a buffer among those sinks,
# which then drives them alone: the slew there comes from the wire and the
# load of the whole net, which a larger driver barely changes. On Run 15's
# routed database a BUFx12 net of 83 sinks had 34 pins over 320 ps at FF
# (up to 353.6 ps), and the largest size that kept setup left 16 of them
# over (327.4 ps in sign-off).

# Load pins over the session's slew limit at either corner, by net.
# Clock nets, nets driven by a port and nets without one driver are left.
proc slew_split_nets {} {
  global clock_nets
  tee -variable text -quiet { report_check_types -max_slew -violators }
  set nets [dict create]
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line] || ![regexp {^\s*(\S+)} $line -> pin_name]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq "" || [$pin is_top_level_port]} continue
    if {[get_property $pin direction] ne "input"} continue
    set net [$pin net]
    if {$net eq "NULL" || [dict exists $clock_nets $net]} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    dict lappend nets [get_full_name $net] $pin
  }
  return $nets
}

# Inserts the buffers and returns their instance names. Each buffer takes
# the net's pins over the limit, stands at their centroid and has the
# driver's flavour (R if the driver has none). A net is left where a pin
# over the limit has less setup slack than the guard, since its path gains
# a buffer's delay.
proc split_slew_nets {buffer_family setup_guard limit} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set inserted {}
  dict for {net_name pins} [slew_split_nets] {
    if {[llength $inserted] >= $limit} {
      puts "slew split: limit of $limit buffers reached, $net_name left"
      continue
    }
    set worst_setup 1e30
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst_setup} {
        set worst_setup $slack
      }
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL"} {
        error "slew split: no instance for [get_full_name $pin]"
      }
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {$worst_setup < $setup_guard} {
      puts "slew split: $net_name left, setup slack [format %.1f $worst_setup] ps at a far sink"
      continue
    }
    set count [llength $pins]
    set total [llength [get_pins -of_objects [get_nets $net_name]]]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    # Where the buffer takes every load, it halves the wire instead.
    if {$count == $total - 1} {
      set box [[$block findInst [get_full_name [$driver instance]]] getBBox]
      set x [expr {($x + ([$box xMin] + [$box xMax]) / 2.0) / 2.0}]
      set y [expr {($y + ([$box yMin] + [$box yMax]) / 2.0) / 2.0}]
    }
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set vt [flavour [[[$driver instance] liberty_cell] name]]
    if {$vt eq ""} {
      set vt R
    }
    set index [expr {[llength $inserted] + 1}]
    insert_buffer -buffer_cell ${buffer_family}_ASAP7_75t_$vt -load_pins $pins \
      -location $location -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    # The command appends a number to the name it is given.
    set new_driver [get_pins -of_objects [[lindex $pins 0] net] -filter "direction == output"]
    set name [get_full_name [$new_driver instance]]
    if {![string match eco_slew_* $name]} {
      error "slew split: $net_name, no new buffer in front of [get_full_name [lindex $pins 0]]"
    }
    puts "slew split: $net_name, $count of $total pins to $name\
      at [format {%.2f %.2f} {*}$location] um, worst setup slack there [format %.1f $worst_setup] ps"
    lappend inserted $name
  }
  return $inserted
}

source flow/handoff/corner.tcl
source flow/handoff/rewrite_sdc.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set source_sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set base $::env(HANDOFF_DIR)/checks/$::env(DESIGN_TOP).$mode.$corner
set sdc $::env(HANDOFF_OUT)

read_corner_liberty $corner
read_db $::env(FLOW_BUILD)/final.odb
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN_TOP).$corner.spef
set ::clock_tree_built 1
file mkdir [file dirname $base]
# In shift mode the constraints are read with scan_en's constant on the
# scan flops' SE pins, as the flow's own shift-mode sessions read them
# (flow/shift_sdc.tcl), so that the registers behind the region gates are
# clocked and take part in the reference register's choice.
if {$mode eq "shift"} {
  source flow/shift_sdc.tcl
  with_shift_gates_through {read_sdc $source_sdc}
} else {
  read_sdc $source_sdc
}

# REFERENCES
# The project's SDC counts each port budget from the clock pin of the
# register nearest the mean clock arrival. The timer launches input delays
# and captures output delays at that pin's early (min) or late (max) arrival
# of the rising edge, so those two arrivals are what the numbers replace.
if {![array exists ::clock_arrival::chosen]} {
  error "$source_sdc chose no reference register"
}
set references {}
foreach key [array names ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  if {[dict exists $references $clock]} {
    error "$source_sdc chose two reference registers for $clock"
  }
  set pin $::clock_arrival::chosen($key)
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e5} {
      error "no clock arrival at [get_full_name $pin] for $clock"
    }
  }
  dict set references $clock [dict create pin [get_full_name $pin] late $late early $early]
}

set table [open $base.reference w]
dict for {clock reference} $references {
  puts $table [format "%s %.2f %.2f %s" $clock [dict get $reference late] [dict get $reference early] [dict get $reference pin]]
}
close $table

# PORT SLACKS
# Every port's worst setup and hold slack under the project's SDC, for the
# check of the written SDC.
set table [open $base.slack w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $table [format "%s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $table

# WRITTEN SDC
set written [open $sdc w]
puts $written [join [rewrite_sdc $source_sdc $references $corner] \n]
close $written

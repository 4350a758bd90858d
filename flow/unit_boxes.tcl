source flow/setup.tcl

read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNIT OF EVERY PLACED INSTANCE
set out [open $reports/place.units.txt w]
set die [$block getDieArea]
puts $out "die 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {![regexp {^(u_[a-z_]+|g_tracker)} $name -> unit]} {
    set unit other
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out

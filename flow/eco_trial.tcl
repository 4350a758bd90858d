# Trial of a post-route repair on the routed database, outside the flow.
# It repairs slew, setup and hold on extracted parasitics, routes the changed
# nets globally, then removes every wire and routes the whole block again
# from the guides (runs/eco_trial.rst). Inputs: ECO_INPUT (a route.odb) and
# ECO_BUILD (an output folder).
source flow/setup.tcl
set out $::env(ECO_BUILD)
file mkdir $out
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_stage_sdc $::env(FUNC_SDC)
set_parasitics
set_repair_cells
set_routing_layers -signal M2-M7 -clock M4-M7
define_process_corner -ext_model_index 0 X
proc now {} { return [clock format [clock seconds] -format %H:%M:%S] }
proc summary {tag} {
  foreach corner {slow fast} {
    puts [format "%s %-4s setup %8.1f tns %10.1f hold %8.1f tns %9.1f" $tag $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts "$tag slew violations: [sta::max_slew_violation_count] cap: [sta::max_capacitance_violation_count]"
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/routed.spef
read_spef $out/routed.spef
summary "routed [now]"

set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
set controls [get_ports {scan_en scan_mode}]
unset_case_analysis $controls
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $controls
summary "after repair_design [now]"
repair_timing -setup -setup_margin 0 -repair_tns 100
summary "after setup [now]"
repair_timing -hold -hold_margin 5 -allow_setup_violations
summary "after hold [now]"
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  $inst setPlacementStatus LOCKED
}
set new 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 1] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr new
  }
}
puts "new or resized instances: $new"
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED; continue }
  if {[$inst isFixed]} continue
  if {![info exists before($name)] || $before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
  }
}
puts "touched nets [dict size $touched] [now]"
global_route -end_incremental -allow_congestion -verbose
puts "after end_incremental [now]"
set destroyed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
}
puts "wires destroyed $destroyed"
write_db $out/eco_grt.odb
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/eco.drc.rpt -droute_end_iter 30 -verbose 1
puts "after detailed_route [now]"
write_db $out/eco.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
summary "eco routed [now]"

# Trial of a post-route repair on the routed database, outside the flow.
# It repairs slew, setup and hold on extracted parasitics, then removes every
# wire and routes the whole block again, globally and in detail
# (runs/eco_trial.rst). Inputs: ECO_INPUT (a route.odb) and
# ECO_BUILD (an output folder). Run from the project's root with the flow's
# variables, e.g.
#   make --eval 'eco-trial: ; $(OPENROAD) -exit -no_init -no_splash -threads 8 flow/eco_trial.tcl' \
#     eco-trial ECO_INPUT=build/flow/route.odb ECO_BUILD=build/eco ROUTE_THREADS=8
source flow/setup.tcl
source flow/parasitics.tcl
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
# ECO_SPEF names the routed database's SPEF from the final stage. Extraction
# in this session drops the router's patches from the wires that are kept
# (see flow/final.tcl), so with kept wires the SPEF is read instead.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set routed_spef $::env(ECO_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set routed_spef $out/routed.spef
  write_spef $routed_spef
}
read_spef_corners $routed_spef
summary "routed [now]"

# ECO_GUIDES names a guide file written from the grt stage's database
# (write_guides). The routed database's own guides miss scan pins, but
# those of the grt stage match the netlist, so with them the global router
# can work incrementally: only the nets that repair touches get new guides.
set incremental [expr {[info exists ::env(ECO_GUIDES)] && $::env(ECO_GUIDES) ne ""}]
if {$incremental} {
  read_guides $::env(ECO_GUIDES)
  global_route -start_incremental
}

set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
# Nets that repair changes need parasitics of their own: with placement
# estimates as the resizer's source and the extracted SPEF read over them,
# the unchanged nets keep their extracted values (the first trial left the
# changed nets without wire parasitics, EST-0027). Global-route estimates
# stop here: the saved guides miss pins of the scan-enable nets (RSZ-0074).
# With the global router in incremental mode, repair_timing stopped on
# GRT-0703, so every net is routed globally again after repair instead.
estimate_parasitics -placement
read_spef_corners $routed_spef
summary "routed, estimates under the SPEF [now]"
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
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED; continue }
  if {[$inst isFixed]} continue
  if {![info exists before($name)] || $before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $name
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
  }
}
# ECO_HALO_UM: the nets of every cell within this distance of a new or moved
# cell count as touched too, since the router may find their pins blocked
# (DRT-1231) once the new cells and wires stand beside them.
if {[info exists ::env(ECO_HALO_UM)] && $::env(ECO_HALO_UM) > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(ECO_HALO_UM) * $dbu)}]
  set bin [expr {5 * $dbu}]
  array set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {([$box xMin] - $halo) / $bin}]} {$bx <= ([$box xMax] + $halo) / $bin} {incr bx} {
      for {set by [expr {([$box yMin] - $halo) / $bin}]} {$by <= ([$box yMax] + $halo) / $bin} {incr by} {
        lappend bins($bx,$by) $inst
      }
    }
  }
  set near 0
  foreach name $changed {
    set box [[$block findInst $name] getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
    set by [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    if {![info exists bins($bx,$by)]} continue
    foreach other $bins($bx,$by) {
      set obox [$other getBBox]
      if {[$obox xMax] + $halo < [$box xMin] || [$obox xMin] - $halo > [$box xMax]} continue
      if {[$obox yMax] + $halo < [$box yMin] || [$obox yMin] - $halo > [$box yMax]} continue
      foreach it [$other getITerms] {
        set net [$it getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] $net
          incr near
        }
      }
    }
  }
  puts "nets beside new or moved cells: $near"
}
puts "touched nets [dict size $touched] [now]"
# ECO_KEEP_WIRES=1 removes only the touched nets' wires, so that the router
# keeps every other net as routed; otherwise every wire goes.
set keep [expr {[info exists ::env(ECO_KEEP_WIRES)] && $::env(ECO_KEEP_WIRES)}]
set destroyed 0
foreach net [$block getNets] {
  if {$keep && ![dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
}
puts "wires destroyed $destroyed"
# The global route of the flow's grt stage, with the same layer adjustments
# and the most critical nets first.
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_VERTICAL)
set_global_routing_layer_adjustment M4 $::env(GRT_ADJUST_M4)
set_global_routing_layer_adjustment M5-M7 $::env(GRT_ADJUST_VERTICAL)
if {$incremental} {
  global_route -end_incremental -allow_congestion -verbose
} else {
  estimate_parasitics -placement
  global_route -allow_congestion -congestion_iterations 50 \
    -critical_nets_percentage $::env(GRT_CRITICAL_NETS) -verbose
}
puts "after global_route [now]"
estimate_parasitics -global_routing
summary "eco global route [now]"
write_db $out/eco_grt.odb
set_thread_count $::env(ROUTE_THREADS)
# On DRT-1231 (a kept net's pin without access), that net's wire goes too
# and the route starts again, up to five times.
# ECO_LOG names this session's log, where the router prints the pin.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $out/eco.drc.rpt -droute_end_iter 30 -verbose 1} message]} break
  if {$attempt >= 5 || ![info exists ::env(ECO_LOG)]} { error $message }
  set log [open $::env(ECO_LOG)]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} { error $message }
  set pin [lindex $pins end]
  puts "attempt $attempt: $pin has no access point, its net is routed again"
  set sep [string last / $pin]
  set name [string range $pin 0 [expr {$sep - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  if {$inst eq "NULL"} { error "no instance for $pin" }
  set net [[$inst findITerm [string range $pin [expr {$sep + 1}] end]] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "after detailed_route [now]"
write_db $out/eco.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco.spef
read_spef_corners $out/eco.spef
summary "eco routed [now]"

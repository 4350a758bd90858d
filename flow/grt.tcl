source flow/setup.tcl

read_db $build/shift_hold.odb
set ::clock_tree_built 1
read_stage_sdc $::env(FUNC_SDC)
set_parasitics
set_repair_cells

# LAYERS
# Signals use M2 to M7 and clocks M4 to M7. The horizontal layers are the
# short resource around the payload macros, so M2 and M4 keep a little more
# of their capacity than the vertical ones.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_VERTICAL)
set_global_routing_layer_adjustment M4 $::env(GRT_ADJUST_M4)
set_global_routing_layer_adjustment M5-M7 $::env(GRT_ADJUST_VERTICAL)

# The router's own table is the only place the overflow is given.
proc routed_overflow {log} {
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    error "no overflow total in the global router's output"
  }
  return $overflow
}

# ROUNDS
# Each round routes every net from scratch, giving the most critical nets
# first claim on the tracks while congestion is removed, and then repairs
# on the routed parasitics with the router tracking every net that repair
# touches. The first full pass routed the repaired nets incrementally and
# left an overflow of 12; routing them all again without timing in view
# removed it but detoured the payload nets, and setup fell from -73.2 to
# -285.8 ps (runs/second_pass.rst). A round whose incremental route leaves
# overflow is followed by another; overflow after the last stops the stage.
set critical $::env(GRT_CRITICAL_NETS)
set rounds $::env(GRT_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  estimate_parasitics -placement
  tee -variable route_log -file $reports/grt.route$round.txt [list global_route -allow_congestion \
    -congestion_iterations 50 -critical_nets_percentage $critical -verbose \
    -congestion_report_file $reports/grt.congestion$round.rpt]
  set overflow [routed_overflow $route_log]
  puts "round $round: global route overflow $overflow"
  if {$overflow > 0} {
    write_db $build/grt.failed.odb
    error "global route overflow of $overflow in round $round"
  }

  estimate_parasitics -global_routing
  report_timing_summary grt.route$round
  global_route -start_incremental
  repair_design_all
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
  detailed_placement
  tee -variable route_log -file $reports/grt.incremental$round.txt [list global_route -end_incremental \
    -allow_congestion -verbose -congestion_report_file $reports/grt.incremental$round.rpt]
  set overflow [routed_overflow $route_log]
  puts "round $round: overflow after repair $overflow"
  if {$overflow == 0} {
    break
  }
}
if {$overflow > 0} {
  write_db $build/grt.failed.odb
  error "global route overflow of $overflow after repair in round $rounds"
}
check_placement -verbose -report_file_name $reports/grt.legality.rpt
global_connect
write_db $build/grt.odb

# REPORTS
estimate_parasitics -global_routing
report_timing_summary grt

source flow/setup.tcl

read_db $build/cts.odb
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

# GLOBAL ROUTE
# Congestion is allowed only so that the report gets written. Any overflow
# stops the stage before repair or detailed routing.
tee -variable route_log -file $reports/grt.route.txt [list global_route -allow_congestion \
  -congestion_iterations 50 -verbose -congestion_report_file $reports/grt.congestion.rpt]
set overflow [routed_overflow $route_log]
puts "global route overflow: $overflow"
if {$overflow > 0} {
  write_db $build/grt.failed.odb
  error "global route overflow of $overflow"
}

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
detailed_placement
check_placement -verbose -report_file_name $reports/grt.legality.rpt
# The repaired database is routed again from scratch in a session of its
# own (flow/grt_reroute.tcl). The incremental route of the first full pass
# left an overflow of 12 after repair, with no congestion iterations to
# remove it (runs/first_pass.rst).
write_db $build/grt.repaired.odb

# REPORTS
# Timing on the first route's parasitics, after repair.
estimate_parasitics -global_routing
report_timing_summary grt.repair

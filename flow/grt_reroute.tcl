# Global route of the repaired database, every net from scratch, in a
# session of its own. Any overflow stops the flow before detailed routing.
source flow/setup.tcl

read_db $build/grt.repaired.odb
set ::clock_tree_built 1
read_stage_sdc $::env(FUNC_SDC)
set_parasitics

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

tee -variable route_log -file $reports/grt.reroute.txt [list global_route -allow_congestion \
  -congestion_iterations 50 -verbose -congestion_report_file $reports/grt.reroute.congestion.rpt]
set overflow [routed_overflow $route_log]
puts "global route overflow after repair: $overflow"
if {$overflow > 0} {
  write_db $build/grt.failed.odb
  error "global route overflow of $overflow after repair"
}
global_connect
write_db $build/grt.odb

# REPORTS
estimate_parasitics -global_routing
report_timing_summary grt

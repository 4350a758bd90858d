# Hold repair in shift mode on global-route parasitics, in a session of its
# own since the timer keeps every constraint it has read. The shift-hold
# stage repaired on placement estimates, and on global-route parasitics the
# core trees came out earlier against the APB tree than estimated, which
# left 23 shift-mode hold misses at SS and 60 at FF on flow_m
# (runs/closure.rst). The session reads the grt stage's routes: from its
# guides alone the estimate put no wire on any net, and up to Run 6 this
# repair worked against pin loads alone (runs/closure.rst, Run 7).
source flow/setup.tcl
source flow/shift_sdc.tcl

read_db $build/grt_func.odb
set ::clock_tree_built 1
set_parasitics
set_repair_cells

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_VERTICAL)
set_global_routing_layer_adjustment M4 $::env(GRT_ADJUST_M4)
set_global_routing_layer_adjustment M5-M7 $::env(GRT_ADJUST_VERTICAL)
read_global_route_segments $build/grt_func.segments
estimate_parasitics -global_routing
require_wire_parasitics grt_shift
read_shift_sdc_through_gates
report_timing_summary grt_shift.before

# REPAIR
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
tee -variable route_log -file $reports/grt_shift.incremental.txt \
  {global_route -end_incremental -allow_congestion -verbose}
if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  error "no overflow total in the global router's output"
}
if {$overflow > 0} {
  write_db $build/grt.failed.odb
  error "global route overflow of $overflow after shift-mode hold repair"
}
check_placement -verbose -report_file_name $reports/grt_shift.legality.rpt
global_connect
write_db $build/grt.odb
write_guides $build/grt.guides
write_global_route_segments $build/grt.segments

# REPORTS
estimate_parasitics -global_routing
require_wire_parasitics grt_shift
report_timing_summary grt_shift

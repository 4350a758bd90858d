# Hold repair in shift mode, in a session of its own, since the timer keeps
# every constraint it has read and the functional constraints must not mix
# with the shift ones. In shift mode scan_clk clocks the APB tree and the
# core trees together, so paths between them and the scan inputs get hold
# checks that the functional constraints never give. The later stages
# repair functional mode only; they don't remove hold buffers.
source flow/setup.tcl
source flow/shift_sdc.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
set_parasitics
set_repair_cells
estimate_parasitics -placement
read_shift_sdc_through_gates
report_timing_summary shift_hold.before

# The margin covers the change from placement to routed parasitics.
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose -report_file_name $reports/shift_hold.legality.rpt
global_connect
write_db $build/shift_hold.odb

estimate_parasitics -placement
report_timing_summary shift_hold

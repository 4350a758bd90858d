# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode. Both clock roots pass scan_clk and the SRAM wrappers hold
# every macro disabled.
set_case_analysis 1 [get_ports scan_mode]
# The chains shift and every region gate is forced on through its test enable.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# In shift mode the tester drives every port alike, and only the clk_core
# pin keeps its own driver and load.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_load 10 [all_outputs]
set_load 10 [get_ports -filter "direction == input" *]
set_load 4 [get_ports clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, which is used at every corner.
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x34} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

set_input_delay {*}$scan_reference -max 5000 [get_ports scan_in*]
set_input_delay {*}$scan_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_reference -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan_reference -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester holds the functional ports still while the chains shift, so
# they get the scan ports' budget on scan_clk.
set functional_inputs [get_ports -filter "direction == input" {fab_* lnk_* apb_*}]
set functional_outputs [get_ports -filter "direction == output" {fab_* lnk_* apb_*}]
set_input_delay {*}$scan_reference -max 5000 $functional_inputs
set_input_delay {*}$scan_reference -min 0 $functional_inputs
set_output_delay {*}$scan_reference -max 5000 $functional_outputs
set_output_delay {*}$scan_reference -min 0 $functional_outputs

# RESET
set_input_delay 0 -clock scan_clk [get_ports rst_core_n]
# rst_core_n is asserted and released asynchronously and enters through the
# two-stage synchronizer, so its path is bounded to one period of clk_core.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_core_n]
# An asynchronous input has no hold relation to the sampling clock.
set_false_path -hold -from [get_ports rst_core_n]

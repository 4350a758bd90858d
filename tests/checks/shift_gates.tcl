# Reads a small SDC on a gated scan flop with flow/shift_sdc.tcl. With
# SHIFT_GATES_CASE=1 the SDC holds scan_en at 1 and the flop must be
# clocked through the gate; with 0 it does not hold it, and the reading
# must fail. SHIFT_GATES_READ=plain reads the same SDC with read_sdc
# alone, where the timer leaves the flop unclocked and the test must fail.
set lef_dir $::env(PLATFORM_DIR)/lef
read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib*]
read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib*]
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog [file dirname [info script]]/shift_gates.v
link_design shift_gates
source flow/shift_sdc.tcl

set sdc $::env(CHECKS_BUILD)/shift_gates.sdc
set file [open $sdc w]
puts $file "create_clock -name scan_clk -period 10000 \[get_ports clk\]"
if {$::env(SHIFT_GATES_CASE)} {
  puts $file "set_case_analysis 1 \[get_ports scan_en\]"
}
puts $file "set_input_delay 0 -clock scan_clk \[get_ports {d si enable}\]"
close $file

if {[info exists ::env(SHIFT_GATES_READ)] && $::env(SHIFT_GATES_READ) eq "plain"} {
  read_sdc $sdc
} else {
  with_shift_gates_through [list read_sdc $sdc]
}
set ends [find_timing_paths -path_delay min -to [get_pins flop/SI] -group_path_count 1]
if {![llength $ends] || [get_name [get_property [lindex $ends 0] endpoint_clock]] ne "scan_clk"} {
  puts "FAIL flop/SI has no hold check on scan_clk"
  exit 1
}
puts "PASS flop/SI timed on scan_clk through the gate"

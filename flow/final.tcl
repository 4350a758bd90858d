source flow/setup.tcl
source flow/parasitics.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
read_stage_sdc $::env(FUNC_SDC)
set_parasitics

# NAMES
# A net named like an instance reads as one identifier to Verilog readers,
# so such a net is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed: $renamed"

# FILL
# Every row is filled, since the kit's deck wants continuous wells. The
# filler placer stops (DPL-0050) unless each threshold flavour in use has
# fillers of its own.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose -report_file_name $reports/final.legality.rpt
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    error "power grid of $net: $message"
  }
}

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final.pwr.v

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef_corners $build/final.spef
report_timing_summary final
tee -file $reports/final.area.txt -quiet { report_design_area }

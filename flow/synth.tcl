yosys -import

set top     $::env(DESIGN_TOP)
set build   $::env(FLOW_BUILD)
set lib_dir $::env(LIB_DIR)
set period  $::env(CLOCK_PERIOD_PS)

# LIBRARIES
# Every flavour is read as a black box so that kit cells in the RTL resolve.
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach file [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_$date.lib*] {
      read_liberty -lib $file
    }
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty -lib $lib_dir/$macro.lib
}

set logic_libs {}
foreach vt $::env(SYNTH_LOGIC_VT) {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend logic_libs -liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_$date.lib*]
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_$::env(SYNTH_FLOP_VT)VT_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, and the asynchronous flops have none at all.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* ASYNC_* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# READ RTL
read_slang -D SYNTHESIS --top $top -G FUNCTIONS=$::env(FUNCTIONS) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# REGISTERS
# Registers are kept so that no pass merges duplicate registers (the region
# resets, reset_tb's four bank copies, issue_tag beside issue_index). A merged
# register has no partner of its own in the RTL, and the RTL-match proof then
# fails for everything behind it. The keep goes on single-bit flops: on a
# word-wide register, wreduce still drops the bits that equal another bit of
# the same word (it cut reset_tb to one flop that reset all four tracker
# banks), so every register is split to bits first.
yosys proc
# Register arrays (the tracker banks' free-mark indices) are mapped to flops
# here, word by word. Left to the generic synthesis, memory_share merges
# adjacent words into wider ones (eight 8-bit mark_index words became two
# 32-bit words), so the flops are named after words that the RTL doesn't
# have and the RTL-match proof pairs them with the wrong registers.
memory -nowiden
simplemap {t:$*dff*}
setattr -set keep 1 {t:$_*DFF*}

# GENERIC SYNTHESIS
# The generic ABC pass and the kit's adder map are skipped, because both map
# for area and leave long ripple chains that the 1.25 ns clock can't take.
synth -top $top -flatten -noabc
opt_clean -purge

# FLOP NAMES
splitnets
yosys rename -wire {t:$_*DFF*}

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use
opt -purge

# LOGIC
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -D $period -script $abc_script {*}$logic_libs {*}$dont_use
setundef -zero
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# CHECKS
check -assert -mapped

# REPORTS
set stat_libs [list -liberty $flop_lib {*}$logic_libs]
foreach macro $::env(MACRO_NAMES) {
  lappend stat_libs -liberty $lib_dir/$macro.lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs
set flops [tee -q -s result.string select -count t:DFF* t:SDF*]
set report [open $build/reports/synth_stat.txt a]
puts $report "Flops: [string trim $flops]"
close $report

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

source flow/setup.tcl
source flow/parasitics.tcl
source flow/shift_sdc.tcl
source flow/eco_slew.tcl

# COMMON
proc now {} {
  return [clock format [clock seconds] -format %H:%M:%S]
}

proc flavour {cell_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell_name -> vt]} {
    return $vt
  }
  return ""
}

proc with_flavour {cell_name vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} $cell_name "_ASAP7_75t_$vt" renamed
  return $renamed
}

proc is_register {cell_name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell_name]
}


# Slack figures are summed from the paths rather than read from
# sta::worst_slack, which after replace_cell to a cell of another size
# went on reporting -457.1 ps at SS where the paths had -1.7 ps.
proc path_figures {min_max corner} {
  set path_delay [dict get {max max min min} $min_max]
  set worst [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 -sort_by_slack]
  set wns [expr {[llength $worst] ? 1e12 * [[lindex $worst 0] slack] : 0.0}]
  set tns 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay $path_delay -corner $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + 1e12 * [$path_end slack]}]
    incr count
  }
  return [list $wns $tns $count]
}

proc class_figures {mode} {
  set figures [dict create]
  if {$mode eq "func"} {
    lassign [path_figures max slow] wns tns count
    dict set figures setup_wns $wns
    dict set figures setup_tns $tns
    dict set figures setup_count $count
  }
  lassign [path_figures min fast] wns tns count
  dict set figures hold_wns $wns
  dict set figures hold_tns $tns
  dict set figures hold_count $count
  if {$mode eq "func"} {
    dict set figures slew_count [sta::max_slew_violation_count]
    dict set figures cap_count [sta::max_capacitance_violation_count]
  }
  return $figures
}

proc show_figures {tag figures} {
  set line "$tag [now]"
  dict for {key value} $figures {
    append line [format "  %s %s" $key [expr {[string match *count $key] ? $value : [format %.1f $value]}]]
  }
  puts $line
}

proc save_figures {tag figures} {
  global reports
  set file [open $reports/eco.figures.txt a]
  dict for {key value} $figures {
    puts $file "$tag $key $value"
  }
  close $file
}

# EXTRACTION
# Extraction orders every signal wire in place (odb::orderWires). On the
# routed database of the clean build it rewrote all 119,356 wires, from
# 13.75 million entries to 6.17 million, and dropped all 193,923 patches
# the router had added. Each wire is therefore copied before extraction
# and the copy is put back after, and the patch count is compared, so that
# the database written later holds the routed wires.
proc wire_census {} {
  global block
  set entries 0
  set patches 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr entries [$wire length]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_RECT} {
        incr patches
      }
    }
  }
  return [list $entries $patches]
}

proc extract_routed {tag} {
  global block build
  set census [wire_census]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend copies $net $copy
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/eco.$tag.spef
  foreach {net copy} $copies {
    $copy attach $net
  }
  set restored [wire_census]
  puts "wires before extraction: [lindex $census 0] entries, [lindex $census 1] patches; restored: [lindex $restored 0], [lindex $restored 1]"
  if {$restored ne $census} {
    error "routed wires not restored after extraction"
  }
  read_spef_corners $build/eco.$tag.spef
}

# CHECK SESSIONS
# The repaired database is timed again in sessions of their own: the timer
# keeps every constraint it has read, so shift mode cannot follow
# functional mode, and a fresh session also clears what the edits left in
# the timer. ECO_CHECK is func_after, shift_before or shift_after, and each
# reads the extraction of the main session.
# The extraction is read ahead of the constraints, as the sign-off command
# reads them: the port budgets' reference register is the one nearest the
# mean clock arrival when the constraints are read.
#
# ECO_CHECK=shift_list comes before the main session: it extracts the
# routed database, times it in shift mode and writes the endpoints short of
# the hold margin to reports/eco.shift_hold.txt, where the main session,
# which holds the functional constraints, takes them for delay cells.
if {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK) eq "shift_list"} {
  read_db $build/route.odb
  set ::clock_tree_built 1
  set_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/eco.route.spef
  read_spef_corners $build/eco.route.spef
  read_shift_sdc_through_gates
  # Both corners: an input path into the scan chains has its least hold
  # slack at SS, where the scan clock arrives latest (Run 15: -0.44 ps at
  # SS from scan_in[15] into the APB chain, while every shift-mode endpoint
  # had at least +5.1 ps at FF). Each pin is listed once, with its least
  # slack.
  set worst [dict create]
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN_PS)] {
      set name [get_full_name [$path_end pin]]
      set slack [expr {1e12 * [$path_end slack]}]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  set file [open $reports/eco.shift_hold.txt w]
  puts $file "# shift-mode endpoints under the $::env(ECO_HOLD_MARGIN_PS) ps hold margin at FF or SS: pin, slack (ps)"
  dict for {name slack} $worst {
    puts $file [list $name [format %.1f $slack]]
  }
  close $file
  puts "shift-mode endpoints under the hold margin: [dict size $worst]"
  tee -file $reports/eco.route.shift.timing.txt -quiet { report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 }
  exit
}

# MARKER REPAIR
# A session of its own on the ECO stage's database, which is then extracted
# for the check sessions. On Run 15's routed database the ECO route ended
# with 54 markers (shorts and end-of-line keep-outs between the rerouted
# nets and kept ones) that 30 router iterations did not clear. Routing the
# nets that the markers name again in the same session left 52 of 52 in
# place; in a session that read the written database, the same 39 nets
# routed again gave 0 markers after five iterations. Each round takes the
# wires off every signal net that a marker names, kept ones too, and routes
# them again from their guides with the rest in place, with the clock
# spacing rule off as in the ECO route; clock nets keep their wires. The
# router's report before each round is kept as eco.drc.N.rpt, and
# eco.drc.rpt is always the last route's.
if {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK) eq "markers"} {
  read_db $build/eco.odb
  set ::clock_tree_built 1
  set block [ord::get_db_block]
  read_stage_sdc $::env(FUNC_SDC)
  set_parasitics
  source flow/eco_markers.tcl
  set ::eco_clock_net_names [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set ::eco_clock_net_names [$net getName] 1
  }
  set ruled_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ruled_nets $net $rule
      $net setNonDefaultRule NULL
    }
  }
  set_thread_count $::env(ROUTE_THREADS)
  set rounds 0
  for {set round 1} {$round <= $::env(ECO_MARKER_ROUNDS)} {incr round} {
    set count [marker_count $reports/eco.drc.rpt]
    if {!$count} break
    set nets [marker_nets $reports/eco.drc.rpt]
    if {![llength $nets]} {
      puts "marker repair: $count markers name no signal net, left"
      break
    }
    file copy -force $reports/eco.drc.rpt $reports/eco.drc.$round.rpt
    puts "marker repair, round $round [now]: $count markers, [llength $nets] nets, [unroute_nets $nets] wires removed"
    detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
      -drc_report_iter_step 10 -verbose 1
    puts "marker repair, round $round: [marker_count $reports/eco.drc.rpt] markers after"
    incr rounds
  }
  foreach {net rule} $ruled_nets {
    $net setNonDefaultRule $rule
  }
  if {![design_is_routed]} {
    error "unrouted nets after the marker repair"
  }
  set_thread_count $::env(FLOW_THREADS)
  if {$rounds} {
    write_db $build/eco.odb
  }
  puts "marker repair: $rounds rounds, [marker_count $reports/eco.drc.rpt] markers left"
  extract_routed after
  exit
}

if {[info exists ::env(ECO_CHECK)]} {
  lassign [split $::env(ECO_CHECK) _] mode tag
  read_db $build/[dict get {before route after eco} $tag].odb
  set ::clock_tree_built 1
  set_parasitics
  read_spef_corners $build/eco.$tag.spef
  if {$mode eq "shift"} {
    read_shift_sdc_through_gates
  } else {
    read_stage_sdc $::env(FUNC_SDC)
  }
  set figures [class_figures $mode]
  show_figures "$mode $tag" $figures
  save_figures ${mode}_$tag $figures
  if {$mode eq "func"} {
    report_timing_summary eco.$tag
    tee -file $reports/eco.$tag.timing.txt -append -quiet { report_check_types -max_slew -max_capacitance -violators }
  } else {
    tee -file $reports/eco.$tag.shift.timing.txt -quiet { report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 }
    tee -file $reports/eco.$tag.shift.timing.txt -append -quiet { report_checks -path_delay min -corner fast -digits 1 }
  }
  if {$::env(ECO_CHECK) ne "shift_after"} exit

  # BEFORE AND AFTER
  set file [open $reports/eco.figures.txt]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 3} {
      set value([lindex $line 0],[lindex $line 1]) [lindex $line 2]
    }
  }
  close $file
  set rows {
    "SS func setup WNS (ps)" func setup_wns
    "SS func setup TNS (ps)" func setup_tns
    "SS func setup endpoints" func setup_count
    "FF func hold WNS (ps)" func hold_wns
    "FF func hold endpoints" func hold_count
    "FF shift hold WNS (ps)" shift hold_wns
    "FF shift hold endpoints" shift hold_count
    "max slew violations" func slew_count
    "max cap violations" func cap_count
  }
  set table [open $reports/eco.summary.txt w]
  foreach channel [list stdout $table] {
    puts $channel [format "%-26s %12s %12s" class before after]
    foreach {label mode key} $rows {
      set cells {}
      foreach when {before after} {
        if {![info exists value(${mode}_$when,$key)]} {
          error "no figure $key for $mode $when in $reports/eco.figures.txt"
        }
        set number $value(${mode}_$when,$key)
        lappend cells [expr {[string match *count $key] ? $number : [format %.1f $number]}]
      }
      puts $channel [format "%-26s %12s %12s" $label {*}$cells]
    }
    # The ECO route's markers, from the router's last report: the routed
    # database had none (the route stage's report), so any here are the
    # stage's own. A missing report is no zero.
    if {![file exists $reports/eco.drc.rpt]} {
      error "no router report $reports/eco.drc.rpt"
    }
    set report [open $reports/eco.drc.rpt]
    set markers [regexp -all {violation type:} [read $report]]
    close $report
    puts $channel [format "%-26s %12s %12s" "router markers" 0 $markers]
  }
  close $table
  if {$markers > 0} {
    puts "WARNING: the ECO route left $markers router markers ($reports/eco.drc.rpt)"
  }
  foreach key {slew_count cap_count} {
    if {$value(func_after,$key) > 0} {
      puts "WARNING: $value(func_after,$key) pins over the cells' [dict get {slew_count slew cap_count capacitance} $key] limits after the ECO stage"
    }
  }
  exit
}

read_db $build/route.odb
set ::clock_tree_built 1
read_stage_sdc $::env(FUNC_SDC)
set_parasitics
set_repair_cells
set block [ord::get_db_block]
file delete $reports/eco.figures.txt

extract_routed before
report_timing_summary eco.before
set before [class_figures func]
show_figures before $before
save_figures func_before $before
tee -file $reports/eco.before.timing.txt -append -quiet { report_check_types -max_slew -max_capacitance -violators }

# SLEW MARGIN
# The repairs below aim under a tighter slew limit than the cells' own
# (ECO_SLEW_LIMIT_PS), so that a net that the marker repair routes again
# keeps room: on Run 15 the marker repair rerouted a BUFx12 net of 83 sinks
# that the ECO had just brought under the limit, and sign-off read 327.4 ps
# on it at FF against 320. The timer takes the lower of this limit and the
# cells'. The figures before and the check sessions after use the cells'
# limits alone, as the sign-off command does.
set_max_transition $::env(ECO_SLEW_LIMIT_PS) [current_design]
puts "slew limit for the repairs: $::env(ECO_SLEW_LIMIT_PS) ps, [sta::max_slew_violation_count] pins over it"

# PATH CELLS
# The cells of the data part of every path to an endpoint with less slack
# than the margin. A path's pins run from the endpoint back to the clock
# port, so only those ahead of the launching register's clock pin count,
# and no cell that drives a clock net is taken. Callers read pin slacks
# only after this returns, since a new timing update frees the paths.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets $net 1
}

proc path_cells {min_max corner margin {per_path 0} {pattern .}} {
  global clock_nets
  set path_delay [dict get {max max min min} $min_max]
  set ends [find_timing_paths -path_delay $path_delay -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  set cells [dict create]
  foreach path_end $ends {
    set pins [[$path_end path] pins]
    if {[lindex $pins 0] ne [$path_end pin]} {
      set pins [lreverse $pins]
    }
    set taken 0
    foreach pin [lrange $pins 1 end] {
      if {[$pin is_top_level_port] || ($per_path && $taken >= $per_path)} break
      set cell_name [[[$pin instance] liberty_cell] name]
      if {[is_register $cell_name] || [string match fake* $cell_name]} break
      if {[flavour $cell_name] eq "" || ![$pin is_driver] || [dict exists $clock_nets [$pin net]]
          || ![regexp $pattern $cell_name]} continue
      dict set cells [get_full_name [$pin instance]] $cell_name
      incr taken
    }
  }
  return $cells
}

# Worst slack of the other kind through an instance's pins.
proc instance_slack {name min_max} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [sta::find_instance $name]] {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slvt_room {} {
  global block
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set vt [flavour [[$inst getMaster] getName]]
    if {$vt eq ""} continue
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  return [expr {int($::env(ECO_SLVT_SHARE_MAX) * $cells) - $slvt}]
}

# Drivers of nets with a slew or capacitance violation.
proc electrical_drivers {} {
  global clock_nets
  tee -variable text -quiet { report_check_types -max_slew -max_capacitance -violators }
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line] || ![regexp {^\s*(\S+)} $line -> pin_name]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [$pin net]
    if {$net eq "NULL" || [dict exists $clock_nets $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$driver instance]
      set cell_name [[$inst liberty_cell] name]
      if {[flavour $cell_name] ne "" && ![is_register $cell_name]} {
        dict set drivers [get_full_name $inst] $cell_name
      }
    }
  }
  return $drivers
}

# A round's changes are applied together and undone unless a figure of
# its goal got better and none got worse. The setup goal counts slew and
# capacitance violations as well.
proc apply_changes {changes} {
  foreach {name cell_name} $changes {
    replace_cell $name $cell_name
  }
}

proc goal_figures {goal} {
  if {$goal eq "hold"} {
    return [lrange [path_figures min fast] 0 1]
  }
  return [list {*}[lrange [path_figures max slow] 0 1] \
    [expr {-[sta::max_slew_violation_count] - [sta::max_capacitance_violation_count]}]]
}

proc try_round {goal changes} {
  set reference [goal_figures $goal]
  set undo {}
  foreach {name cell_name} $changes {
    lappend undo $name [[[sta::find_instance $name] liberty_cell] name]
  }
  apply_changes $changes
  set result [goal_figures $goal]
  set better 0
  set worse 0
  foreach new $result old $reference {
    set better [expr {$better || $new > $old + 0.05}]
    set worse [expr {$worse || $new < $old - 0.05}]
  }
  if {$worse || !$better} {
    apply_changes $undo
    puts "$goal round of [expr {[llength $changes] / 2}] cells undone: $reference became $result"
    return 0
  }
  return 1
}

# FLAVOUR SWAPS
# A swap between flavours keeps the footprint and the pin shapes, so the
# extracted parasitics stay valid and no wire is touched.
set faster {R L L SL}
set slower {SL L L R}
set hold_guard $::env(ECO_HOLD_GUARD_PS)
set setup_guard $::env(ECO_SETUP_GUARD_PS)
set swapped [dict create]

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set changes {}
  set room [slvt_room]
  foreach {goal cells} [list setup [path_cells max slow $::env(ECO_SETUP_MARGIN_PS)] \
                             electrical [electrical_drivers]] {
    dict for {name cell_name} $cells {
      set vt [flavour $cell_name]
      if {![dict exists $faster $vt] || [dict exists $changes $name]} continue
      set target [dict get $faster $vt]
      if {$target eq "SL" && $room <= 0} continue
      if {[instance_slack $name min] < $hold_guard} continue
      dict set changes $name [with_flavour $cell_name $target]
      if {$target eq "SL"} {
        incr room -1
      }
    }
  }
  if {![dict size $changes]} break
  if {![try_round setup $changes]} break
  set swapped [dict merge $swapped $changes]
  show_figures "faster flavours, round $round, [dict size $changes] cells" [class_figures func]
}

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set changes {}
  dict for {name cell_name} [path_cells min fast $::env(ECO_HOLD_MARGIN_PS)] {
    set vt [flavour $cell_name]
    if {![dict exists $slower $vt]} continue
    if {[instance_slack $name max] < $setup_guard} continue
    dict set changes $name [with_flavour $cell_name [dict get $slower $vt]]
  }
  if {![dict size $changes]} break
  if {![try_round hold $changes]} break
  set swapped [dict merge $swapped $changes]
  show_figures "slower flavours, round $round, [dict size $changes] cells" [class_figures func]
}
puts "flavour swaps: [dict size $swapped] cells, SLVT room left [slvt_room]"

# SIZING
# A new size moves pins, so every instance that changes here or later is
# placed again and its nets are routed again. The global router follows
# the changes from here on, starting from the grt stage's guides: the
# routed database's own guides miss the scan pins, since the detailed
# router rewrote them.
read_guides $build/grt.guides
global_route -start_incremental
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc next_size {cell_name} {
  if {![regexp {^(.+?)x(p?[0-9]\S*)_ASAP7_75t_(R|L|SL)$} $cell_name -> family size vt]} {
    return ""
  }
  set current [lindex [get_lib_cells */$cell_name] 0]
  set area [get_property $current area]
  set best ""
  foreach candidate [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $candidate]
    if {[string match *xp* $name] || [string match *x1p* $name]} continue
    if {![sta::equiv_cell_ports $current $candidate]} continue
    set candidate_area [get_property $candidate area]
    if {$candidate_area > $area && ($best eq "" || $candidate_area < [lindex $best 1])} {
      set best [list $name $candidate_area]
    }
  }
  return [lindex $best 0]
}

# Each new size is tried alone and kept only if it helps its goal and
# costs no setup slack. Whole rounds of new sizes cost up to 30 ps at SS
# through the larger input pins.
proc sizing_score {} {
  return [list {*}[lrange [path_figures max slow] 0 1] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}

set resized [dict create]
foreach goal {setup electrical} {
  for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set cells [expr {$goal eq "setup" ? [path_cells max slow $::env(ECO_SETUP_MARGIN_PS)] : [electrical_drivers]}]
    set candidates {}
    dict for {name cell_name} $cells {
      set target [next_size $cell_name]
      if {$target eq "" || [instance_slack $name min] < $hold_guard} continue
      lappend candidates $name $cell_name $target
    }
    set kept 0
    set reference [sizing_score]
    foreach {name cell_name target} $candidates {
      if {[dict size $resized] >= $::env(ECO_SIZE_LIMIT)} break
      replace_cell $name $target
      set score [sizing_score]
      lassign $reference wns tns electrical
      set setup_kept [expr {[lindex $score 0] >= $wns - 0.05 && [lindex $score 1] >= $tns - 0.05}]
      if {$goal eq "setup"} {
        set better [expr {[lindex $score 0] > $wns + 0.05 || [lindex $score 1] > $tns + 0.05}]
      } else {
        set better [expr {[lindex $score 2] < $electrical}]
      }
      if {$setup_kept && $better} {
        dict set resized $name $target
        set reference $score
        incr kept
      } else {
        replace_cell $name $cell_name
      }
    }
    show_figures "larger sizes for $goal, round $round, $kept of [expr {[llength $candidates] / 3}] cells kept" [class_figures func]
    if {!$kept} break
  }
}

# Nets still over the slew limit get a buffer among their far sinks
# (flow/eco_slew.tcl).
set slew_buffers [split_slew_nets $::env(ECO_SLEW_BUFFER) $setup_guard $::env(ECO_SLEW_SPLIT_LIMIT)]
show_figures "slew splits, [llength $slew_buffers] buffers (split nets not yet extracted)" [class_figures func]

# The buffer nearest each hold-failing endpoint becomes a delay cell of the
# same flavour, one per path and round.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set changes {}
  dict for {name cell_name} [path_cells min fast $::env(ECO_HOLD_MARGIN_PS) 1 {^(BUFx2|HB[123]xp67)_}] {
    if {[instance_slack $name max] < $setup_guard} continue
    dict set changes $name [with_flavour HB4xp67_ASAP7_75t_R [flavour $cell_name]]
  }
  if {![dict size $changes]} break
  if {![try_round hold $changes]} break
  set resized [dict merge $resized $changes]
  show_figures "delay cells, round $round, [dict size $changes] cells" [class_figures func]
}
puts "resized: [dict size $resized] cells"

# INSERTED CELLS
# Endpoints still short of hold get a delay cell in front of them.
set inserted 0
for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN_PS)]
  set pins {}
  foreach path_end $ends {
    lappend pins [$path_end pin]
  }
  set pins [lsort -unique $pins]
  if {![llength $pins] || $inserted + [llength $pins] > $::env(ECO_INSERT_LIMIT)} break
  foreach pin $pins {
    if {[$pin is_top_level_port] || [get_property $pin slack_max] < $setup_guard} continue
    incr inserted
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
  }
  show_figures "hold delay cells, round $round, [llength $pins] endpoints" [class_figures func]
}
puts "inserted: $inserted cells"

# Shift-mode endpoints short of hold, from the shift_list session: each
# gets one small delay cell (ECO_SHIFT_HOLD_CELL) in front of it, where
# functional setup through the pin has room for the cell as well as the
# guard (ECO_SHIFT_SETUP_ROOM_PS more). With the guard alone, an HB4xp67
# in front of two ingress registers' D pins cost 116.5 ps at SS and left
# -4.1 ps there after the route (Run 10). The shift_after session times
# the result.
if {![file exists $reports/eco.shift_hold.txt]} {
  error "no shift-mode hold list $reports/eco.shift_hold.txt: the shift_list session has not run"
}
set file [open $reports/eco.shift_hold.txt]
set shift_pins {}
foreach line [split [read $file] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 2} {
    error "unreadable line in $reports/eco.shift_hold.txt: $line"
  }
  lappend shift_pins [lindex $line 0]
}
close $file
set shift_inserted 0
foreach pin_name $shift_pins {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "shift-mode hold endpoint $pin_name not found"
  }
  if {[$pin is_top_level_port]} {
    puts "shift-mode hold endpoint $pin_name is a port: left"
    continue
  }
  # A functional delay cell in front of the pin already serves the path
  # that both modes share (the tracker write data on Run 8's database).
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1 && [string match eco_hold_* [get_full_name [$driver instance]]]} {
    puts "shift-mode hold endpoint $pin_name: behind functional delay cell [get_full_name [$driver instance]], left"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup ne "" && $setup < $setup_guard + $::env(ECO_SHIFT_SETUP_ROOM_PS)} {
    puts "shift-mode hold endpoint $pin_name: functional setup [format %.1f $setup] ps, no room for a cell, left"
    continue
  }
  if {$inserted + $shift_inserted >= $::env(ECO_INSERT_LIMIT)} {
    puts "shift-mode hold endpoint $pin_name: insertion limit reached, left"
    continue
  }
  incr shift_inserted
  insert_buffer -buffer_cell $::env(ECO_SHIFT_HOLD_CELL) -load_pins $pin \
    -buffer_name eco_shift_hold_$shift_inserted -net_name eco_shift_hold_net_$shift_inserted
}
puts "shift-mode hold: [llength $shift_pins] endpoints listed, $shift_inserted delay cells inserted"
show_figures "after shift-mode delay cells" [class_figures func]

# PLACEMENT
# Only new and resized instances may move: every other one is LOCKED while
# the placer legalizes, and PLACED again after.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set name [$inst getName]
  if {[dict exists $original $name] && ![dict exists $resized $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/eco.legality.rpt
global_connect

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name]} {
    lassign [dict get $original $name] master location
    set same_cell [expr {[with_flavour $master R] eq [with_flavour [[$inst getMaster] getName] R]}]
    if {$same_cell && $location eq [$inst getLocation]} continue
  }
  lappend changed $inst
}
puts "instances new, resized or moved: [llength $changed]"

# GLOBAL ROUTE
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_VERTICAL)
set_global_routing_layer_adjustment M4 $::env(GRT_ADJUST_M4)
set_global_routing_layer_adjustment M5-M7 $::env(GRT_ADJUST_VERTICAL)
global_route -end_incremental -allow_congestion -verbose

# DETAILED ROUTE
# Only the nets of changed instances lose their wires. The router keeps
# every other wire, patches included.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "touched nets: [dict size $touched], wires removed: $destroyed"

# On a routed block the router can stop with DRT-1231 (a pin without an
# access point) on a net it was not given. That net loses its wire too and
# the route starts again, with pin access repeated for the whole block. The
# pins are read from the error and from this stage's log. ECO_REROUTE_PINS
# names pins known to stop the router on this database, so that their nets
# lose their wires before the first attempt.
proc reroute_inaccessible {text} {
  global block
  set removed 0
  foreach pin [lsort -unique [regexp -all -inline {\S+(?= does not have access point)} $text]] {
    set separator [string last / $pin]
    set inst_name [string range $pin 0 [expr {$separator - 1}]]
    set plain [string map {\\ {}} $inst_name]
    set inst "NULL"
    foreach name [list $inst_name $plain [string map {[ \\[ ] \\]} $plain]] {
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 on $pin, an instance not found"
    }
    set iterm [$inst findITerm [string map {\\ {}} [string range $pin [expr {$separator + 1}] end]]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 on $pin, a pin without a net"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      puts "$pin has no access point, net [$net getName] is routed again"
      incr removed
    }
  }
  return $removed
}

set known {}
foreach pin $::env(ECO_REROUTE_PINS) {
  append known "$pin does not have access point\n"
}
reroute_inaccessible $known

# A second router session holds the wires that the first one left on nets
# with a non-default rule to that rule everywhere, pin access included: on
# Run 8's routed database the trunk rule's double spacing gave 684 M2
# spacing markers against the rails in its first iteration, where the
# first session had ended with none, and 14 with the rule taken off the
# nets (runs/closure.rst, Run 9). The rule is taken off for this route, so
# that new wires and the kept ones are held to the technology's spacing as
# the sign-off routing check holds them, and put back after it. The trunk's
# wires keep the double spacing they were routed with.
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ruled_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "non-default rule taken off [expr {[llength $ruled_nets] / 2}] nets for the route"

set_thread_count $::env(ROUTE_THREADS)
for {set attempt 1} {1} {incr attempt} {
  puts "detailed route, attempt $attempt [now]"
  if {![catch {detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
        -drc_report_iter_step 10 -verbose 1} message]} break
  set text $message
  if {[file exists $build/logs/eco.log]} {
    set log [open $build/logs/eco.log]
    append text \n [read $log]
    close $log
  }
  if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS) || ![reroute_inaccessible $text]} {
    error "detailed route, attempt $attempt: $message"
  }
}

foreach {net rule} $ruled_nets {
  $net setNonDefaultRule $rule
}
if {![design_is_routed]} {
  write_db $build/eco.failed.odb
  error "unrouted nets after the ECO route"
}
set_thread_count $::env(FLOW_THREADS)
puts "SLVT room left: [slvt_room]"
write_db $build/eco.odb
# The markers session (ECO_CHECK=markers) routes again the nets that router
# markers name and extracts the result; the check sessions time it.

set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# SETTINGS
# Values come from the environment that the make rules export, and otherwise
# from the defaults in the flow's make file.
proc setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  set file [open flow/flow.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^$name\\s*\\??=\\s*(.*)$" $text -> value]} {
    error "setting $name is neither in the environment nor in flow/flow.mk"
  }
  return [string trim $value]
}

set build [setting FLOW_BUILD]
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/floorplan.odb"}]
set utilization [setting CORE_UTILIZATION]
set aspect_ratio [setting ASPECT_RATIO]
set halo [setting MACRO_HALO]
set payload_channel [setting PAYLOAD_CHANNEL]
set scan_share_min [setting SCAN_SHARE_MIN]

read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc listing {items {none "none"}} {
  if {[llength $items] == 0} {
    return $none
  }
  set shown [join [lrange $items 0 9] ", "]
  return [expr {[llength $items] > 10 ? "$shown and [expr {[llength $items] - 10}] more" : $shown}]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# UTILIZATION AT FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set core_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
set measured [expr {$area / $core_area}]
result [expr {abs($measured - $utilization) <= 0.02}] floorplan_utilization \
  [format "%.1f%% of the core at floorplan, target %.1f%%" [expr {100 * $measured}] [expr {100 * $utilization}]]

# OUTLINE
set ratio [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($ratio / $aspect_ratio - 1.0) <= 0.01}] aspect_ratio \
  [format "core %.2f x %.2f um, ratio %.3f, target %s" [um [$core dx]] [um [$core dy]] $ratio $aspect_ratio]

# MACROS
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set trackers [macros_of fakeram7_256x34]
set headers [macros_of fakeregfile_128x64]
set payloads [macros_of fakeram7_64x256]
result [expr {[llength $trackers] == 4 && [llength $headers] == 2 && [llength $payloads] == 4}] macro_count \
  "[llength $trackers] tracker, [llength $headers] header and [llength $payloads] payload macros"

set macros [concat $trackers $headers $payloads]
set outside {}
set not_flush {}
set no_halo {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[$box yMax] != [$core yMax]} {
    lappend not_flush [format "%s (%.3f um short)" [$inst getName] [um [expr {[$core yMax] - [$box yMax]}]]]
  }
  set inst_halo [$inst getHalo]
  if {$inst_halo eq "NULL" || [um [$inst_halo xMin]] < $halo || [um [$inst_halo yMin]] < $halo
      || [um [$inst_halo xMax]] < $halo || [um [$inst_halo yMax]] < $halo} {
    lappend no_halo [$inst getName]
  }
}
result [expr {[llength $outside] == 0}] macros_inside "outside the core: [listing $outside]"
result [expr {[llength $not_flush] == 0}] macros_north_flush "below the north edge: [listing $not_flush]"
result [expr {[llength $no_halo] == 0}] macro_halos "without a halo of $halo um: [listing $no_halo]"

# Pairs from west to east, each with its west macro mirrored so that both
# pin edges face the channel.
set pairs [list \
  [list tracker [lindex $trackers 0] [lindex $trackers 1] 0] \
  [list tracker [lindex $trackers 2] [lindex $trackers 3] 0] \
  [list header [lindex $headers 0] [lindex $headers 1] 0] \
  [list payload [lindex $payloads 0] [lindex $payloads 2] $payload_channel] \
  [list payload [lindex $payloads 1] [lindex $payloads 3] $payload_channel]]
set wrong {}
set previous_east [$core xMin]
set channels {}
foreach pair $pairs {
  lassign $pair kind west east minimum
  if {$west eq "" || $east eq ""} {
    lappend wrong "$kind pair incomplete"
    continue
  }
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend wrong "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
  }
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$channel < $minimum || $channel <= 2 * $halo} {
    lappend wrong [format "%s channel %.2f um" $kind $channel]
  }
  if {[[$west getBBox] xMin] < $previous_east} {
    lappend wrong "[$west getName] out of order"
  }
  set previous_east [[$east getBBox] xMax]
  lappend channels [list [expr {[[$west getBBox] xMax]}] [expr {[[$east getBBox] xMin]}]]
}
result [expr {[llength $wrong] == 0}] macro_pairs "off the planned order, orientation or channel width: [listing $wrong]"

# CHANNEL KEEP-OUTS
set uncovered 0
foreach channel $channels {
  lassign $channel x1 x2
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box getDX] > 0} {
      set covered 1
    }
  }
  if {!$covered} {
    incr uncovered
  }
}
result [expr {$uncovered == 0}] channel_keepouts "[llength $channels] channels, $uncovered without a soft blockage"

# PINS
set planned {
  north {fab_* clk_core}
  south {lnk_*}
  west {apb_* scan_* clk_apb rst_core_n}
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge ""
  dict for {side patterns} $planned {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {$edge eq "" || [llength $pins] == 0} {
    lappend misplaced $name
    continue
  }
  incr pin_count
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  switch $edge {
    north { set ok [expr {[$box yMax] == [$die yMax]}] }
    south { set ok [expr {[$box yMin] == [$die yMin]}] }
    west  { set ok [expr {[$box xMin] == [$die xMin]}] }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result [expr {[llength $misplaced] == 0}] pin_edges "$pin_count pins, off their planned edge: [listing $misplaced]"

set clock_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set offset [expr {abs($clock_x - $middle) / double([$die dx])}]
result [expr {$offset <= 0.01}] clock_pin_middle [format "clk_core %.2f%% of the width from the middle" [expr {100 * $offset}]]

# SCAN FLOPS
set plain 0
set scan 0
set loose 0

# scan_en reaches the flops through the buffer tree that repair builds.
set enable_nets [dict create]
set pending [list [$block findNet scan_en]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $enable_nets [$net getName]]} continue
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    }
  }
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan
    set enable_net [[$inst findITerm SE] getNet]
    if {$enable_net eq "NULL" || ![dict exists $enable_nets [$enable_net getName]]} {
      incr loose
    }
  } elseif {[string match DFF* $master_name]} {
    incr plain
  }
}
set share [expr {$scan + $plain > 0 ? double($scan) / ($scan + $plain) : 0.0}]
result [expr {$share >= $scan_share_min && $loose == 0}] scan_flops \
  [format "%d scan and %d plain flops, share %.3f (at least %s), %d with SE off scan_en" $scan $plain $share $scan_share_min $loose]

# LAYERS
set allowed {M1 M2 M3 M4 M5 M6 M7}
set extra {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getName] ni $allowed} {
        lappend extra "[$net getName] [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $allowed} {
        lappend extra "[$bterm getName] [$layer getName]"
      }
    }
  }
}
set extra [lsort -unique $extra]
result [expr {[llength $extra] == 0}] routing_layers "shapes above M7: [listing $extra]"

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
set grid_errors {}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend grid_errors "$net missing"
  } elseif {[catch {check_power_grid -net $net} message]} {
    lappend grid_errors "$net: $message"
  }
}
result [expr {$open_pins == 0 && [llength $grid_errors] == 0}] supply_nets \
  "$open_pins supply pins unconnected, grid errors: [listing $grid_errors]"

puts "checks failed: $failures"
exit [expr {$failures > 0 ? 1 : 0}]

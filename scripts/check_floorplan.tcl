# TARGETS
set target_utilization 58
set utilization_growth 10
set target_aspect 1.3
set aspect_tolerance 0.03
set lowest_layer M2
set highest_layer M6
set supply_layer M6
set tap_distance 30.0

set failures 0
proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# FLOW SETTINGS
set settings {}
set config [open $::env(CONFIG)]
while {[gets $config line] >= 0} {
  while {[string index $line end] eq "\\" && [gets $config more] >= 0} {
    set line "[string range $line 0 end-1] [string trim $more]"
  }
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
set package [open $::env(PACKAGE)]
regexp {TILE_SCAN_CHAINS\s*=\s*(\d+)} [read $package] -> chains
close $package

check {[dict get $settings TILE_UTILIZATION] == $target_utilization} \
  "flow utilization [dict get $settings TILE_UTILIZATION]% is the target $target_utilization%"
check {[dict get $settings TOP_DIE_ASPECT] == $target_aspect} \
  "flow die aspect [dict get $settings TOP_DIE_ASPECT] is the target $target_aspect"
check {[dict get $settings MIN_ROUTING_LAYER] eq $lowest_layer && [dict get $settings MAX_ROUTING_LAYER] eq $highest_layer} \
  "flow routes [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], target $lowest_layer to $highest_layer"

# DATABASE
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# MOVED PIN
# FAULT=pin shows the check failing on a pin moved to the top edge in memory.
# The database is never written.
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "pin"} {
  set port [$block findBTerm in_valid]
  set pin [lindex [$port getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set left [$box xMin]
  set width [expr {[$box xMax] - $left}]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer $left [expr {[$die yMax] - $height}] [expr {$left + $width}] [$die yMax]
  $pin setPlacementStatus PLACED
  puts "Moved in_valid to the top edge in memory"
}

# OUTLINE AND UTILIZATION
set width [um [$die dx]]
set height [um [$die dy]]
set columns [dict get $settings TOP_TILE_COLUMNS]
set rows [dict get $settings TOP_TILE_ROWS]
set grid [dict get $settings TOP_COLUMN_GRID]
set pitch [expr {ceil(($width + [dict get $settings TOP_CHANNEL_WIDTH]) / $grid - 1e-6) * $grid}]
set aspect [expr {(($columns - 1) * $pitch + $width) / ($rows * $height + [dict get $settings TOP_SPINE_HEIGHT])}]
set off_grid [expr {abs($width / $grid - round($width / $grid)) > 1e-6}]
check {$off_grid == 0 && abs($aspect - $target_aspect) <= $aspect_tolerance} \
  [format "tile %.3f x %.3f um on the %s um column grid gives a top die of aspect %.3f" $width $height $grid $aspect]

set cell_area 0.0
set outside 0
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  lappend cells [list [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}] [$inst getName]]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
set utilization [expr {100 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
# A drop-in build keeps a released outline (FROZEN_OUTLINE, width and
# height in um), which the start's 58% fixed at RTL freeze. Its own netlist
# may fill less of it, so it is held to that outline and to the ceiling.
if {[info exists ::env(FROZEN_OUTLINE)] && $::env(FROZEN_OUTLINE) ne ""} {
  lassign $::env(FROZEN_OUTLINE) frozen_width frozen_height
  check {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001} \
    [format "die %.3f x %.3f um is the frozen outline %.3f x %.3f um" $width $height $frozen_width $frozen_height]
  check {$utilization <= $target_utilization + $utilization_growth} \
    [format "cell utilization %.1f%% of the core in the frozen outline, at most %d%%" $utilization \
      [expr {$target_utilization + $utilization_growth}]]
} else {
  check {$utilization >= $target_utilization - 2 && $utilization <= $target_utilization + $utilization_growth} \
    [format "cell utilization %.1f%% of the core, between %d%% and %d%%" $utilization \
      [expr {$target_utilization - 2}] [expr {$target_utilization + $utilization_growth}]]
}

# KEEP-OUTS
check {$outside == 0} "$outside cells in the die margin outside the core"

set far 0
foreach cell $cells {
  lassign $cell y x name
  set nearest 1e9
  if {[dict exists $taps $y]} {
    foreach tap [dict get $taps $y] {
      set nearest [expr {min($nearest, abs($x - $tap))}]
    }
  }
  if {[um $nearest] > $tap_distance} {
    incr far
  }
}
check {$far == 0} "$far cells farther than $tap_distance um from a tap in their row"

# PIN SIDES AND ORDER
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set pin_layer [dict get $settings PIN_VER_LAYER]
set places {}
set misplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne $pin_layer} {
        lappend misplaced [$port getName]
      }
      dict set places [$port getName] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
check {[llength $misplaced] == 0 && [dict size $places] == [llength [$block getBTerms]] - 2} \
  "signal pins on the bottom edge on $pin_layer ([llength $misplaced] elsewhere: [lrange $misplaced 0 4])"

proc ordered_ports {patterns} {
  global block
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [$block getBTerms] {
      if {[string match $pattern [$port getName]] && [$port getName] ni $names} {
        lappend found [$port getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}
set clock_x [dict get $places [dict get $settings PIN_MIDDLE_ORDER]]
foreach {side patterns test} [list west [dict get $settings PIN_WEST_ORDER] {$x < $clock_x} \
    east [dict get $settings PIN_EAST_ORDER] {$x > $clock_x}] {
  set wrong 0
  set previous -1
  foreach name [ordered_ports [string map {\\ {}} $patterns]] {
    set x [dict get $places $name]
    if {![expr $test] || $x <= $previous} {
      incr wrong
    }
    set previous $x
  }
  check {$wrong == 0} "$side pins in order on their side of the clock ($wrong out of place)"
}
check {abs($clock_x - $middle) <= [dict get $settings PIN_CLOCK_GAP] * $dbu} \
  [format "clock pin %.2f um from the middle of the edge" [um [expr {abs($clock_x - $middle)}]]]

# SUPPLY PINS AND LAYERS
set supply_ok 1
foreach name {VDD VSS} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set supply_ok 0
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        set supply_ok 0
      }
    }
  }
}
check {$supply_ok == 1} "VDD and VSS pins only on $supply_layer"

set top_level [[$tech findLayer $highest_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
check {$high == 0} "$high supply shapes above $highest_layer"

# Every supply pin of every cell is on a supply net of its own kind.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
    }
  }
}
check {$unconnected == 0} "$unconnected cell supply pins off their supply net"

# SCAN CHAINS
set scan_masters [lmap pair [dict get $settings SCAN_FLOP_MAP] { lindex [split $pair :] 1 }]
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set scan 0
  foreach name $scan_masters {
    if {[string match "${name}_*" [$master getName]]} {
      set scan 1
    }
  }
  if {$scan} { incr flops } else { incr plain }
}
check {$plain == 0} "$plain flops without scan"

set lengths {}
set seen 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $flops} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [[[$iterm getInst] findITerm QN] getNet]
        incr length
        break
      }
      if {[[[$iterm getInst] getMaster] getName] eq [dict get $settings SCAN_OUT_BUFFER] && [[$iterm getMTerm] getName] eq "A"} {
        set out [[[[$iterm getInst] findITerm Y] getNet] getBTerms]
        if {[llength $out]} {
          set end [[lindex $out 0] getName]
        }
      }
    }
    set net $next
  }
  lappend lengths $length
  incr seen $length
  check {$end eq "scan_out\[$chain\]"} "chain $chain runs from scan_in\[$chain\] through $length flops to '$end'"
}
check {$seen == $flops && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} \
  "chains hold $seen of $flops scan flops, lengths $lengths"

if {$failures} {
  puts "Floorplan check: FAIL, $failures checks"
  exit 1
}
puts "Floorplan check: PASS"

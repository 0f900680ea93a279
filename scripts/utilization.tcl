# TARGETS
# Starting utilizations, and the sizes that the floorplan note derives at
# two lanes. Utilization may fall 2 points below its start and grow 10 above
# it through repair, the tree and hold buffers. Sizes on the 1 nm grid are
# exact, so they are held to a nanometre.
set tile_utilization 58.0
set row_utilization 56.0
set utilization_below 2.0
set utilization_growth 10.0
set tile_channel 2.160
set tile_channel_min 2.0
set spine_channel 9.990
set spine_channel_max 10.0
set die_width 391.824
set die_height 298.890
set size_tolerance 0.001
set die_aspect 1.3
set aspect_tolerance 0.03
set tile_count 16
set physical_cells {TAPCELL* FILLER* DECAP*}

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "?"}]
proc stop {text} {
  puts "FAIL  $text"
  puts "Utilization of the $::level: FAIL (could not run)"
  exit 1
}
if {$level ni {tile top}} {
  set level "design"
  stop "LEVEL must be tile or top"
}
if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  stop "cannot read DATABASE"
}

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

# DATABASE
if {[catch {read_db $::env(DATABASE)} message]} {
  stop "reading $::env(DATABASE): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc physical {name} {
  foreach pattern $::physical_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Cell area without taps, fillers, decaps and hardened blocks.
proc logic_area {} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc within {value target below above} {
  expr {$value >= $target - $below && $value <= $target + $above}
}

set figures {}

# TILE
if {$level eq "tile"} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area [logic_area]
  set utilization [expr {100 * $cell_area / $core_area}]
  # A drop-in tile in a released outline (FROZEN_OUTLINE) is held to the
  # ceiling only, as in scripts/check_floorplan.tcl.
  if {[info exists ::env(FROZEN_OUTLINE)] && $::env(FROZEN_OUTLINE) ne ""} {
    lassign $::env(FROZEN_OUTLINE) frozen_width frozen_height
    set die [$block getDieArea]
    check {abs([um [$die dx]] - $frozen_width) < $size_tolerance && abs([um [$die dy]] - $frozen_height) < $size_tolerance} \
      [format "tile die %.3f x %.3f um is the frozen outline %.3f x %.3f um" [um [$die dx]] [um [$die dy]] \
        $frozen_width $frozen_height]
    check {$utilization <= $tile_utilization + $utilization_growth} \
      [format "tile utilization %.1f%% (%.1f of %.1f um2 of core) in the frozen outline, at most %.0f%%" \
        $utilization $cell_area $core_area [expr {$tile_utilization + $utilization_growth}]]
  } else {
    check {[within $utilization $tile_utilization $utilization_below $utilization_growth]} \
      [format "tile utilization %.1f%% (%.1f of %.1f um2 of core), target %.0f%% from -%.0f to +%.0f points" \
        $utilization $cell_area $core_area $tile_utilization $utilization_below $utilization_growth]
  }
  lappend figures [format "tile %.1f%%" $utilization]
}

# TOP
if {$level eq "top"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] != $tile_count} {
    stop "found [llength $tiles] tiles, expected $tile_count"
  }

  # MOVED TILE
  # FAULT=tile moves one north tile a site east in memory, which narrows
  # one tile channel and widens the next. The database is never written.
  if {[info exists ::env(FAULT)] && $::env(FAULT) eq "tile"} {
    set moved [$block findInst {g_tile[3].u_tile}]
    set location [$moved getLocation]
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {[lindex $location 0] + 54}] [lindex $location 1]
    puts "Moved g_tile\[3\].u_tile 0.054 um east in memory"
  }

  # Spine rows
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    stop "the top has no rows"
  }
  set row_area 0.0
  set rows_bottom 1e12
  set rows_top -1e12
  foreach row $rows {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    set rows_bottom [expr {min($rows_bottom, [$box yMin])}]
    set rows_top [expr {max($rows_top, [$box yMax])}]
  }
  set cell_area [logic_area]
  set utilization [expr {100 * $cell_area / $row_area}]
  check {[within $utilization $row_utilization $utilization_below $utilization_growth]} \
    [format "spine row utilization %.1f%% (%.1f of %.1f um2 in %d rows), target %.0f%% from -%.0f to +%.0f points" \
      $utilization $cell_area $row_area [llength $rows] $row_utilization $utilization_below $utilization_growth]
  lappend figures [format "spine rows %.1f%%" $utilization]

  # Spine channels, between the tiles' pin edges and the rows
  set south_top -1e12
  set north_bottom 1e12
  set columns {}
  foreach tile $tiles {
    set box [$tile getBBox]
    if {[$box yMax] <= $rows_bottom} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
    dict lappend columns [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set south [um [expr {$rows_bottom - $south_top}]]
  set north [um [expr {$north_bottom - $rows_top}]]
  foreach {side width} [list south $south north $north] {
    check {abs($width - $spine_channel) <= $size_tolerance && $width <= $spine_channel_max} \
      [format "%s spine channel %.3f um, derived %.3f um, at most %.0f um" $side $width $spine_channel $spine_channel_max]
  }
  lappend figures [format "spine channels %.3f and %.3f um" $south $north]

  # Tile channels, between neighbours in each tile row
  set gaps {}
  dict for {y spans} $columns {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lappend gaps [um [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
    }
  }
  set narrowest [tcl::mathfunc::min {*}$gaps]
  set widest [tcl::mathfunc::max {*}$gaps]
  check {abs($narrowest - $tile_channel) <= $size_tolerance && abs($widest - $tile_channel) <= $size_tolerance && $narrowest >= $tile_channel_min} \
    [format "%d tile channels from %.3f to %.3f um, derived %.3f um, at least %.0f um" \
      [llength $gaps] $narrowest $widest $tile_channel $tile_channel_min]
  lappend figures [format "tile channels %.3f to %.3f um" $narrowest $widest]

  # Die
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  check {abs($width - $die_width) <= $size_tolerance && abs($height - $die_height) <= $size_tolerance} \
    [format "die %.3f x %.3f um, derived %.3f x %.3f um" $width $height $die_width $die_height]
  check {abs($aspect - $die_aspect) <= $aspect_tolerance} \
    [format "die aspect %.3f, target %.1f within %.2f" $aspect $die_aspect $aspect_tolerance]
  lappend figures [format "aspect %.3f" $aspect]
}

# SUMMARY
if {$failures == 0} {
  puts "Utilization of the $level: PASS ([join $figures {, }])"
} else {
  puts "Utilization of the $level: FAIL ($failures failing; [join $figures {, }])"
  exit 1
}

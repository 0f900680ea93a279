set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc scan_twin_name {name} {
  foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    if {[string match "${plain}_*" $name]} {
      return "$scan[string range $name [string length $plain] end]"
    }
  }
  return ""
}

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# MEASURED AREA
# Each flop counts as the scan flop that replaces it after the floorplan.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin_name [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}
set core_area [expr {$cell_area / ($::env(TILE_UTILIZATION) / 100.0)}]

# OUTLINE FROM THE TOP
# Columns of tiles with plain channels between them across, rows of tiles
# and the spine down, make a die of the given aspect.
set margin $::env(TILE_CORE_MARGIN)
set columns $::env(TOP_TILE_COLUMNS)
set rows $::env(TOP_TILE_ROWS)
set channel $::env(TOP_CHANNEL_WIDTH)
set spine $::env(TOP_SPINE_HEIGHT)
set aspect $::env(TOP_DIE_ASPECT)
set grid $::env(TOP_COLUMN_GRID)

proc tile_width {height} {
  upvar columns columns rows rows channel channel spine spine aspect aspect
  expr {($aspect * ($rows * $height + $spine) - ($columns - 1) * $channel) / $columns}
}

set low 10.0
set high 1000.0
for {set step 0} {$step < 60} {incr step} {
  set height [expr {($low + $high) / 2}]
  set area [expr {([tile_width $height] - 2 * $margin) * ($height - 2 * $margin)}]
  if {$area > $core_area} { set high $height } else { set low $height }
}
set height $high
set width [tile_width $height]

# A grade that is a drop-in for a released tile keeps its outline, whatever
# its own cell area would give.
if {[info exists ::env(TILE_OUTLINE)] && $::env(TILE_OUTLINE) ne ""} {
  lassign $::env(TILE_OUTLINE) width height
}

# SNAP TO THE COLUMN GRID AND ROWS
# The top puts tiles on its column grid, so the tile's pins meet the top's
# tracks in either orientation.
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set die_width [expr {ceil($width / $grid - 1e-6) * $grid}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {ceil(($height - 2 * $margin) / (2 * $row_height) - 1e-6) * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set pitch [expr {ceil(($die_width + $channel) / $grid - 1e-6) * $grid}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Tile outline: %d cells, %d flops, cell area with scan %.1f um2" \
  [llength [$block getInsts]] $flops $cell_area]
puts [format "Tile outline: core %.1f um2 at %s%%, die %.3f x %.3f um, core %.3f x %.3f um" \
  $core_area $::env(TILE_UTILIZATION) $die_width $die_height $core_width $core_height]
if {[info exists ::env(TILE_OUTLINE)] && $::env(TILE_OUTLINE) ne ""} {
  puts [format "Tile outline: held at %s um, cell area with scan at %.1f%% of the core" \
    $::env(TILE_OUTLINE) [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
}
set top_width [expr {($columns - 1) * $pitch + $die_width}]
set top_height [expr {$rows * $die_height + $spine}]
puts [format "Tile outline: column pitch %.3f um, top die %.3f x %.3f um, aspect %.3f" \
  $pitch $top_width $top_height [expr {$top_width / $top_height}]]

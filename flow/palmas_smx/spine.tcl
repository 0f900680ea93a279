set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc round_up {value step} {
  expr {int(ceil(double($value) / $step - 1e-9)) * $step}
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  expr {$a / $x * $b}
}

# TILES
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)} [$inst getName] -> index
    lappend tiles [list $index $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
if {[llength $tiles] != 16} {
  error "spine: expected 16 tiles, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# Tile pins by kind: score inputs scale with the lanes, as do the probability
# and statistics outputs; the control word, configuration, stall and reset
# are the same at any lane count.
set score_pins 0
set output_pins 0
set flag_pins 0
set control_pins 0
foreach mterm [$tile_master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND} || [string match scan_* $name] || $name eq "clk"} {
    continue
  }
  if {[string match in_score* $name]} {
    incr score_pins
  } elseif {[string match out_prob\\\[* $name] || [string match out_stat\\\[* $name]} {
    incr output_pins
  } elseif {[$mterm getIoType] eq "OUTPUT"} {
    incr flag_pins
  } else {
    incr control_pins
  }
}

# LANES
set lanes [expr {[llength [get_ports score_data*]] / 512}]
if {$lanes != 1 && $lanes != 2} {
  error "spine: score_data has [llength [get_ports score_data*]] bits, not 512 or 1024"
}
set score_per_lane [expr {$score_pins / $lanes}]
set outputs_per_lane [expr {$output_pins / $lanes}]

# TOP CELL AREA
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}

# Flops take their scan twins right after the floorplan, so the rows are
# sized for the twins.
set scan_growth 0
if {[info exists ::env(SCAN_FLOP_MAP)]} {
  foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {[string match "${plain}_*" $name]} {
        set twin [[ord::get_db] findMaster "$scan[string range $name [string length $plain] end]"]
        incr scan_growth [expr {[$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
      }
    }
  }
}
incr cell_area $scan_growth
set cell_area_um2 [expr {double($cell_area) / $dbu / $dbu}]

# GRID
# Tile origins sit on a common multiple of the site width and the pitches
# of M3 and M5, so the tile's pins meet the top's tracks in either
# orientation. Heights are whole rows.
set site_name [expr {[info exists ::env(PLACE_SITE)] ? $::env(PLACE_SITE) : "asap7sc7p5t"}]
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $site_name} { set site $candidate }
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set layer_pitch {}
foreach name {M2 M3 M4 M5 M6} {
  dict set layer_pitch $name [[$tech findLayer $name] getPitch]
}
set x_grid [lcm [lcm $site_width [dict get $layer_pitch M3]] [dict get $layer_pitch M5]]

# DIE WIDTH
# Eight columns of tiles with plain channels of at least 2 um between them.
set channel_min [expr {2 * $dbu}]
set column_pitch [round_up [expr {$tile_width + $channel_min}] $x_grid]
set tile_channel [expr {$column_pitch - $tile_width}]
set die_width [round_up [expr {7 * $column_pitch + $tile_width}] $site_width]

# SPINE
# The spine's rows hold the top's cells at 56% utilization, the starting
# figure of the specification. Its buses run east on M4 and M6 over the rows
# and in channels above and below them. The widest section sets the channel
# height, up to 10 um; at two lanes the channels add M2. The bus may take at
# most 60% of the spine's horizontal tracks, so that the rows keep room for
# their own logic and for the drops to the tile pins. The spine must also
# hold the west and east pins, one to a track on M4 and M6.
set utilization 0.56
set bus_share_max 0.6
set channel_max [expr {10 * $dbu}]
set tracks_46 [expr {1.0 / [dict get $layer_pitch M4] + 1.0 / [dict get $layer_pitch M6]}]
set tracks_2 [expr {1.0 / [dict get $layer_pitch M2]}]
set west_pins [llength [get_ports {score_* clk rst_n}]]
set east_pins [llength [get_ports {prob_* stat_*}]]
set edge_pins_per_lane [expr {max($west_pins, $east_pins) / double($lanes)}]

# The top's area at the lane count that the netlist lacks follows the plan's
# instance estimates (15,000 at one lane, 20,000 at two).
set planned_cells {1 15000 2 20000}
set derivation {}
foreach count {1 2} {
  set area [expr {$cell_area * double([dict get $planned_cells $count]) / [dict get $planned_cells $lanes]}]
  set widest 0
  for {set column 0} {$column <= 8} {incr column} {
    set score [expr {$score_per_lane * $count * (16 - 2 * $column)}]
    set outputs [expr {($outputs_per_lane * $count + $flag_pins) * 2 * $column}]
    set widest [expr {max($widest, $score + $outputs)}]
  }
  set bus_bits [expr {$widest + $control_pins}]
  set layers [expr {$count == 1 ? "M4 M6" : "M2 M4 M6"}]
  set channel_tracks [expr {$count == 1 ? $tracks_46 : $tracks_46 + $tracks_2}]
  set rows [round_up [expr {$area / $utilization / $die_width}] $row_height]
  set bus_share 0.5
  set channel [expr {($bus_bits / $bus_share - $rows * $tracks_46) / (2 * $channel_tracks)}]
  set channel [round_up [expr {max($channel, $row_height)}] $row_height]
  while {$channel > $channel_max} {
    set channel [expr {$channel - $row_height}]
  }
  set bus_share [expr {$bus_bits / ($rows * $tracks_46 + 2 * $channel * $channel_tracks)}]
  if {$bus_share > $bus_share_max} {
    error "spine: at LANES $count the bus takes [format %.0f [expr {100 * $bus_share}]]% of the spine's tracks"
  }
  set pin_height [expr {$edge_pins_per_lane * $count / $tracks_46}]
  if {$rows + 2 * $channel < $pin_height} {
    set rows [round_up [expr {$pin_height - 2 * $channel}] $row_height]
  }
  dict set derivation $count [dict create area $area bus $bus_bits rows $rows channel $channel layers $layers \
    height [expr {$rows + 2 * $channel}] utilization [expr {$area / ($rows * $die_width)}] share $bus_share]
}

proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# FROZEN OUTLINE
# The outline was fixed at the RTL freeze. Where the flow gives the frozen
# height of the rows (SPINE_ROWS_UM), the spine keeps it, and the derivation
# above only reports what the netlist alone would ask for: clock gates took
# the enable multiplexers out of the spine after the freeze.
if {[info exists ::env(SPINE_ROWS_UM)]} {
  set frozen_rows [expr {round($::env(SPINE_ROWS_UM) * $dbu)}]
  if {$frozen_rows % $row_height != 0} {
    error "spine: SPINE_ROWS_UM $::env(SPINE_ROWS_UM) is not a whole number of rows"
  }
  set entry [dict get $derivation $lanes]
  puts "spine: rows frozen at [um $frozen_rows] um, where the netlist alone asks for [um [dict get $entry rows]] um"
  dict set entry rows $frozen_rows
  dict set entry height [expr {$frozen_rows + 2 * [dict get $entry channel]}]
  dict set entry utilization [expr {[dict get $entry area] / ($frozen_rows * $die_width)}]
  dict set derivation $lanes $entry
}

# VERTICAL STACK
# South tiles (MX) from the die's bottom edge, the south channel, the rows,
# the north channel and the north tiles (R0), every pin edge on the spine.
set chosen [dict get $derivation $lanes]
set rows_height [dict get $chosen rows]
set rows_bottom [round_up [expr {$tile_height + [dict get $chosen channel]}] $row_height]
set spine_channel [expr {$rows_bottom - $tile_height}]
set rows_top [expr {$rows_bottom + $rows_height}]
set north_y [expr {$rows_top + $spine_channel}]
set die_height [expr {$north_y + $tile_height}]

# Tiles 0 to 7 run west to east north of the spine and tiles 8 to 15 south
# of it, so each column takes 64 score bits per lane and the east end holds
# tile 7, whose frame bits the east stage reads.
set placements {}
foreach inst $tiles {
  set index [lsearch $tiles $inst]
  set x [expr {($index % 8) * $column_pitch}]
  if {$index < 8} {
    lappend placements [list $inst $x $north_y R0]
  } else {
    lappend placements [list $inst $x 0 MX]
  }
}

# POWER STRAPS
# Four VDD and VSS pairs per tile column on M7 to M9, starting 2 um into the
# column, so that no M7 strap straddles a tile's edge.
set strap_pitch [expr {$column_pitch / 4}]
set strap_offset [expr {2 * $dbu}]
set strap_width_m7 [expr {round(0.544 * $dbu)}]

array set ::spine [list \
  lanes $lanes \
  die [list 0 0 [um $die_width] [um $die_height]] \
  rows_bottom [um $rows_bottom] \
  rows_top [um $rows_top] \
  channel [um $spine_channel] \
  tile_channel [um $tile_channel] \
  column_pitch [um $column_pitch] \
  tile_width [um $tile_width] \
  tile_height [um $tile_height] \
  strap_pitch [um $strap_pitch] \
  strap_offset [um $strap_offset] \
  strap_width_m7 [um $strap_width_m7] \
  placements [lmap entry $placements { list [[lindex $entry 0] getName] [um [lindex $entry 1]] [um [lindex $entry 2]] [lindex $entry 3] }] \
]

# REPORT
puts "spine: top cell area [format %.1f $cell_area_um2] um2 with [format %.1f [expr {double($scan_growth) / $dbu / $dbu}]] um2 of scan, LANES $lanes, tile [um $tile_width] x [um $tile_height] um"
puts "spine: tile pins: score $score_pins, outputs $output_pins, flags $flag_pins, control $control_pins"
puts [format "spine: %-5s %9s %8s %9s %12s %10s %12s %10s %10s" LANES area_um2 bus_bits rows_um utilization channel_um channel_layers spine_um bus_share]
dict for {count entry} $derivation {
  puts [format "spine: %-5d %9.1f %8d %9s %11.1f%% %10s %12s %10s %9.1f%%" $count [expr {[dict get $entry area] / $dbu / $dbu}] \
    [dict get $entry bus] [um [dict get $entry rows]] [expr {100 * [dict get $entry utilization]}] \
    [um [dict get $entry channel]] [join [dict get $entry layers] +] [um [dict get $entry height]] \
    [expr {100 * [dict get $entry share]}]]
}
set aspect [expr {double($die_width) / $die_height}]
set tile_for_aspect [expr {(double($die_width) / 1.3 - ($die_height - 2 * $tile_height)) / 2}]
puts "spine: die [um $die_width] x [um $die_height] um, aspect [format %.3f $aspect]; a tile [um $tile_for_aspect] um tall gives 1.3"
puts "spine: rows [um $rows_bottom] to [um $rows_top] um, utilization [format %.1f [expr {100.0 * $cell_area / ($die_width * $rows_height)}]]%"
puts "spine: channels [um $spine_channel] um above and below the rows, [um $tile_channel] um between tiles"

# The later steps read the sizes from the flow's objects, so that repair
# between the steps cannot move the outline.
if {[info exists ::env(OBJECTS_DIR)]} {
  set geometry [open $::env(OBJECTS_DIR)/spine_geometry.tcl w]
  puts $geometry "array set ::spine [list [array get ::spine]]"
  close $geometry
}

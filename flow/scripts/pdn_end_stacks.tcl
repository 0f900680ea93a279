# STACKS NEAR THE ENDS OF THE SPINE
# Without its edge strap's stack (pdn_edges.tcl), one net's rails run from
# the first inner strap of that net, 14.3 um in, to the die edge. The
# straps of that net's first inner strap across the spine, M7 and M9 with
# their vias from M2 to M9, are copied to PDN_END_STACK um from each edge,
# so that its rails run at most that far to a stack. Needs the spine's
# geometry in ::spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::spine(die) die_left die_bottom die_right die_top
set bottom [expr {round($::spine(tile_height) * $dbu)}]
set top [expr {round(($die_top - $::spine(tile_height)) * $dbu)}]
set distance [expr {round($::env(PDN_END_STACK) * $dbu)}]
set pitch [expr {round($::spine(strap_pitch) * $dbu)}]
set half_width [expr {round($::spine(strap_width_m7) * $dbu) / 2}]
set added 0
# The M7 straps of each net, by center.
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
      }
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]
if {[llength $straps] < 2} {
  error "pdn_edges.tcl: no M7 straps found"
}
foreach side {west east} {
  if {$side eq "west"} {
    lassign [lindex $straps 0] edge_center edge_net
    set inner_center [expr {$edge_center + $pitch}]
    set target [expr {round($die_left * $dbu) + $distance}]
  } else {
    lassign [lindex $straps end] edge_center edge_net
    set inner_center [expr {$edge_center - $pitch}]
    set target [expr {round($die_right * $dbu) - $distance}]
  }
  set shift [expr {$target - $inner_center}]
  foreach swire [[$block findNet $edge_net] getSWires] {
    set copies {}
    foreach box [$swire getWires] {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      if {abs($center - $inner_center) > $half_width || [$box yMax] <= $bottom || [$box yMin] >= $top} {
        continue
      }
      lappend copies $box
    }
    foreach box $copies {
      set type [$box getWireShapeType]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $via [expr {$x + $shift}] $y $type
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [expr {max([$box yMin], $bottom)}] \
          [expr {[$box xMax] + $shift}] [expr {min([$box yMax], $top)}] $type
      }
      incr added
    }
  }
  puts "pdn_edges: $edge_net stack copied to [format %.3f [expr {double($target) / $dbu}]] um at the $side end of the spine"
}
if {!$added} {
  error "pdn_edges.tcl: no stack copied to the ends of the spine"
}
puts "pdn_edges: $added shapes added at the ends of the spine"

source $::env(OBJECTS_DIR)/spine_geometry.tcl

# EDGE STRAPS
# The outermost straps stand 2 um inside the west and east edges, where the
# stream pins come in on M4 and M6. Their via stacks down to the spine's
# rails would cut those tracks next to the pins, so the two straps cross the
# spine on M7 alone and the rails take their supply from the other straps.
# Every shape of the stacks goes, vias and the metal between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::spine(die) die_left die_bottom die_right die_top
set clear [expr {round($::env(PDN_EDGE_CLEAR) * $dbu)}]
set west [expr {round($die_left * $dbu) + $clear}]
set east [expr {round($die_right * $dbu) - $clear}]
set bottom [expr {round($::spine(tile_height) * $dbu)}]
set top [expr {round(($die_top - $::spine(tile_height)) * $dbu)}]

set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $bottom || [$box yMax] > $top} {
        continue
      }
      if {[$box xMax] <= $west || [$box xMin] >= $east} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pdn_edges: $removed vias and landing pads taken off the outermost straps in the spine"
if {!$removed} {
  error "pdn_edges.tcl: no via found on the outermost straps"
}

# STACKS NEAR THE ENDS OF THE SPINE
# Without its edge strap's stack, one net's rails run from the first inner
# strap of that net, 14.3 um in, to the die edge. Where PDN_END_STACK is set
# (the 1250 grade), the straps of that net's first inner strap across the
# spine, M7 and M9 with their vias from M2 to M9, are copied to
# PDN_END_STACK um from each edge, so that its rails run at most that far to
# a stack.
if {[info exists ::env(PDN_END_STACK)] && $::env(PDN_END_STACK) ne ""} {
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
}

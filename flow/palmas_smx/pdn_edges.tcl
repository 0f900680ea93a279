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
# Where PDN_END_STACK is set (the 1250 grade); the low-power build adds
# them to the 1100 grade's placed top before its global route.
if {[info exists ::env(PDN_END_STACK)] && $::env(PDN_END_STACK) ne ""} {
  source [file join [file dirname [info script]] ../scripts/pdn_end_stacks.tcl]
}

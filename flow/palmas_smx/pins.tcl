# A drop-in grade takes its pins from the released abstract instead.
if {[info exists ::env(PIN_LEF)] && $::env(PIN_LEF) ne ""} {
  source [file join [file dirname [info script]] .. scripts pins_from_lef.tcl]
} else {
  source $::env(OBJECTS_DIR)/spine_geometry.tcl

  # The streams enter and leave on the spine's height, on M4 and M6.
  lassign $::spine(die) die_left die_bottom die_right die_top
  set spine_bottom [expr {$::spine(rows_bottom) - $::spine(channel)}]
  set spine_top [expr {$::spine(rows_top) + $::spine(channel)}]

  # WEST
  set_io_pin_constraint -pin_names {clk rst_n score_valid score_ready score_data*} \
    -region left:$spine_bottom-$spine_top

  # EAST
  set_io_pin_constraint -pin_names {prob_valid prob_ready prob_first prob_last prob_data* stat_valid stat_kind* stat_data*} \
    -region right:$spine_bottom-$spine_top

  # NORTH
  # APB, its clock and reset and the scan ports come down on M7 over the
  # middle of the north tiles. The pin placer keeps off edges that a macro
  # touches, so these are placed here, on every second M7 track from the
  # middle of the die eastward, clear of the M7 straps. The straps are centred
  # on the offset and every half pitch after it, and each pin's wire must run
  # straight down its own track past the strap's end. A pin keeps ten tracks
  # from a strap, so that the global router's cell beside the strap still
  # has room for it.
  set m7_pitch 0.064
  set keep_out [expr {$::spine(strap_width_m7) / 2 + 10 * $m7_pitch}]
  set x [expr {round(($die_right / 2) / $m7_pitch) * $m7_pitch + 0.016}]
  foreach port [get_ports {pclk presetn apb_* scan_*}] {
    while 1 {
      set phase [expr {fmod($x - $::spine(strap_offset), $::spine(strap_pitch) / 2)}]
      if {$phase > $keep_out && $phase < $::spine(strap_pitch) / 2 - $keep_out} {
        break
      }
      set x [expr {$x + 2 * $m7_pitch}]
    }
    place_pin -pin_name [get_name $port] -layer M7 -location [list $x $die_top] -force_to_die_boundary
    set x [expr {$x + 2 * $m7_pitch}]
  }
}

# A drop-in grade takes its pins from the released abstract instead.
if {[info exists ::env(PIN_LEF)] && $::env(PIN_LEF) ne ""} {
  source [file join [file dirname [info script]] pins_from_lef.tcl]
} else {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_left [expr {double([$die xMin]) / $dbu}]
  set die_right [expr {double([$die xMax]) / $dbu}]
  set middle [expr {($die_left + $die_right) / 2}]
  set gap $::env(PIN_CLOCK_GAP)
  set corner $::env(PIN_CORNER_KEEPOUT)

  proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
      foreach name [lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_name $port }]] {
        if {$name ni $names} {
          lappend names $name
        }
      }
    }
    return $names
  }

  # PIN ORDER
  set west [port_names $::env(PIN_WEST_ORDER)]
  set east [port_names $::env(PIN_EAST_ORDER)]
  set clock [port_names $::env(PIN_MIDDLE_ORDER)]

  # BOTTOM EDGE
  # The bottom edge faces the spine in both orientations of the tile.
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$die_left + $corner}] [expr {$middle - $gap}]] \
    -pin_names $west -group -order
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - $gap / 2}] [expr {$middle + $gap / 2}]] \
    -pin_names $clock
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle + $gap}] [expr {$die_right - $corner}]] \
    -pin_names $east -group -order

  set placed [llength [concat $west $east $clock]]
  set ports [llength [get_ports *]]
  if {$placed != $ports} {
    error "pins.tcl: $placed of $ports ports are in the pin order lists"
  }

  place_pins -hor_layers $::env(PIN_HOR_LAYER) -ver_layers $::env(PIN_VER_LAYER) \
    -corner_avoidance $corner -min_distance $::env(PIN_MIN_DISTANCE)
}

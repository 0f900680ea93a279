# THE ROUTER'S PARTS FOR THE LOW-POWER BUILD (sourced after the floorplan,
# or before the global route where a build keeps another's placement)
# set_signoff_parts turns single parts of the router's sign-off aim on or
# off; the setting is kept in the database, so every later stage follows it.
# - smx_tile: -clock_power 1, placement draws each clock's registers
#   together and keeps wires off the strips that carry their clocks.
# - palmas_smx: -noise_cures 0, the repair puts no buffers against noise
#   from neighbouring nets on the nets into and over the tiles (release
#   1.1's top took 5,185 of them at its global route, RSZ-9972, one on
#   nearly every net into a tile), which no limit of the sign-off asks for.
switch -- [[ord::get_db_block] getName] {
  smx_tile { set_signoff_parts -clock_power 1 }
  palmas_smx { set_signoff_parts -noise_cures 0 }
  default { error "power_parts.tcl: no parts for [[ord::get_db_block] getName]" }
}
puts "Router parts: [get_signoff_parts]"

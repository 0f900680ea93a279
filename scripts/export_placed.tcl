read_db $::env(DATABASE)
foreach lib $::env(LIBERTY) { read_liberty $lib }
source $::env(PLATFORM_DIR)/setRC.tcl
# Optional: clock wires priced on a layer of their own (CLOCK_WIRE_LAYER),
# as the layout flow prices them.
if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Taps, fillers and decaps have no Liberty view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)

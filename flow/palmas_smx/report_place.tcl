read_db $::env(TOP_DB)
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach group {clk pclk} {
  report_checks -path_group $group -format slack_only
}

# WORST PATHS
puts "\nWorst 20 endpoints of clk"
report_checks -path_group clk -group_path_count 20 -format end
# Scan pins are left out: the top's chains are not stitched yet.
set tile_inputs {}
set tile_outputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == smx_tile" *]] {
  set name [get_property $pin lib_pin_name]
  if {[string match in_* $name] || [string match cfg_* $name] || $name in {rst_in stall_in}} {
    lappend tile_inputs $pin
  } elseif {[string match out_* $name]} {
    lappend tile_outputs $pin
  }
}
puts "\nWorst paths from the spine into the tiles"
report_checks -to $tile_inputs -format end -group_path_count 10
puts "\nWorst paths from the tiles into the spine"
report_checks -from $tile_outputs -format end -group_path_count 10
puts "\nWorst path in full"
report_checks -path_group clk -fields {fanout capacitance slew} -digits 1
puts "\nEndpoints within 20 ps of the clock"
report_checks -path_delay max -slack_max 20 -group_path_count 20 -format end

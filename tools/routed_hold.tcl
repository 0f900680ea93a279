# HOLD ON THE EXTRACTED WIRES (the low-power build's top, after detailed
# routing and the mending of the last markers)
# The router's repair of the routed design (repair_routed_timing): it
# extracts with the platform's rules, repairs hold to ROUTED_HOLD_MARGIN in
# hand (and setup where it fails), routes the changes and extracts again,
# and undoes a round that made things worse.
if {![info exists ::env(ROUTED_HOLD_MARGIN)] || $::env(ROUTED_HOLD_MARGIN) eq ""} {
  error "routed_hold.tcl: ROUTED_HOLD_MARGIN is not set"
}
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args {-droute_end_iter 64 -droute_time_limit 900 -verbose 1}

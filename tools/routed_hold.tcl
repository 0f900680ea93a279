# HOLD AND SETUP ON THE EXTRACTED WIRES (the low-power build's top, after
# detailed routing and the mending of the last markers)
# The router's repair of the routed design (repair_routed_timing): it
# extracts with the platform's rules, repairs hold to ROUTED_HOLD_MARGIN and
# setup to ROUTED_SETUP_MARGIN in hand, routes the changes and extracts
# again, and undoes a round that made things worse. The SDC's port budgets
# count from the register nearest the mean clock arrival, which the
# sign-off picks on extracted wires; so the SDC is read again once the
# wires are extracted, and the repair runs a second time on that pick.
foreach name {ROUTED_HOLD_MARGIN ROUTED_SETUP_MARGIN ROUTED_LIMIT_MARGIN TOP_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "routed_hold.tcl: $name is not set"
  }
}
foreach round {1 2} {
  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ROUTED_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $::env(ROUTED_LIMIT_MARGIN) -cap_margin $::env(ROUTED_LIMIT_MARGIN)] \
    -route_args {-droute_end_iter 64 -droute_time_limit 900 -verbose 1}
}

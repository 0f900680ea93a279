# HOLD ON THE EXTRACTED WIRES AFTER THE SIZING ECO
# The sized database with its touched nets routed again: the markers that
# the router leaves are mended, then the router's repair of the routed
# design (repair_routed_timing) extracts, repairs hold to SIZE_HOLD_MARGIN
# and setup to SIZE_SETUP_MARGIN, routes its changes and extracts again.
# The fillers go first, so that a hold buffer finds its sites, and come
# back in the gaps that stay. The SDC is read again once the wires are
# extracted, as in routed_hold.tcl, since the port budgets count from the
# register nearest the mean clock arrival; it is read a last time on the
# final extraction and written (SIZE_SDC_OUT) for the variant's final
# report, whose pick then follows the sized clock arrival.
proc stop {text} {
  puts "FAIL  $text"
  puts "Sized repair: FAIL"
  exit 1
}

foreach name {SIZE_REPAIR_DB SIZE_REPAIR_OUT SIZE_SDC SIZE_SDC_OUT LIBS_SLOW LIBS_FAST RCX_RULES SET_RC_TCL SIZE_HOLD_MARGIN
  SIZE_SETUP_MARGIN SIZE_FILL_CELLS SIZE_DONT_USE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
if {[catch {read_db $::env(SIZE_REPAIR_DB)} message]} {
  stop "reading $::env(SIZE_REPAIR_DB): $message"
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    if {![file readable $lib]} {
      stop "cannot read $lib"
    }
    read_liberty -corner $corner $lib
  }
}
source $::env(SET_RC_TCL)
set_dont_use $::env(SIZE_DONT_USE)

set left [finish_route -verbose]
if {$left > 0} {
  stop "$left routing markers left after the sizing ECO's route"
}

remove_fillers
foreach round {1 2} {
  set ::clock_tree_built 1
  read_sdc $::env(SIZE_SDC)
  set_propagated_clock [all_clocks]
  repair_routed_timing -hold_margin $::env(SIZE_HOLD_MARGIN) -setup_margin $::env(SIZE_SETUP_MARGIN) \
    -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args {-droute_end_iter 64 -droute_time_limit 900 -verbose 1}
}
filler_placement $::env(SIZE_FILL_CELLS)
if {[catch {check_placement} message]} {
  stop "placement check: $message"
}
set left [finish_route -verbose]
if {$left > 0} {
  stop "$left routing markers left after the repair"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(SIZE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_db $::env(SIZE_REPAIR_OUT)
write_sdc $::env(SIZE_SDC_OUT)
puts "Sized repair: PASS"

# REPAIR ARGUMENTS (the low-power build)
# The stock stages repair through repair_timing_helper; the options in
# POWER_REPAIR_ARGS are added to each of its calls from here on. The
# build's configs give the options and their reasons.
if {![info exists ::env(POWER_REPAIR_ARGS)]} {
  error "power_repair_args.tcl: POWER_REPAIR_ARGS is not set"
}
if {[info commands ::power_stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::power_stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::power_stock_repair_timing_helper {*}$args {*}$::env(POWER_REPAIR_ARGS)
  }
}

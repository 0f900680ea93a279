# CLOCK TRUNKS
# The tree's estimate prices clock wires as M5. Its trunks cross the whole
# die, so they are held to M5 to M7, as the estimate took them, and only the
# nets at the registers' clock pins may drop lower.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)

# REPAIR AFTER GLOBAL ROUTE
# The stock stage repairs through repair_timing_helper with no options of
# its own; the options in REPAIR_TIMING_ARGS are added to that call here.
if {[info exists ::env(REPAIR_TIMING_ARGS)] && [info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper {*}$args {*}$::env(REPAIR_TIMING_ARGS)
  }
}

# REPORT
# The router does not stop on overflow: it reports the gcell edges that
# stay over capacity in its log, and detailed routing has to clear them.
# This gate judges setup alone; the make rule prints the log's overflow.
set stage 5_1_grt
source $::env(STAGE_REPORT_TCL)

# GATE TO DETAILED ROUTING
set worst [dict get $slack slow setup]
set gate [expr {$worst >= $::env(ROUTE_SETUP_FLOOR) ? "PASS" : "FAIL"}]
set summary [open $report_file a]
puts $summary [format "route gate: %s, worst setup slack %.1f ps at slow, floor %s ps" \
  $gate $worst $::env(ROUTE_SETUP_FLOOR)]
close $summary

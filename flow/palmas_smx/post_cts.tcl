# PORT BUDGETS
# The SDC counts the port delays from the mean clock arrival once the tree
# stands, so it is read again before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# SCAN SHIFT
# The flow times the scan paths along with the functional ones, so that
# hold repair covers the chains too.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# REPAIR AT BOTH CORNERS
# REPAIR_TIMING_ARGS carries options of the router's own repair, set in the
# tools' make include.
estimate_parasitics -placement
repair_timing_helper {*}[expr {[info exists ::env(REPAIR_TIMING_ARGS)] ? $::env(REPAIR_TIMING_ARGS) : ""}]
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
set stage 4_cts
source $::env(STAGE_REPORT_TCL)

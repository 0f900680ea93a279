# THE LOW-POWER BUILD'S TOP AFTER DETAILED ROUTING
# The 1100 grade's mending of the last markers (BASE_POST_DETAIL_ROUTE_TCL),
# then hold repaired on the extracted wires (ROUTED_HOLD_TCL): without the buffers behind the
# spine's gates, the registers' arrivals spread further, and the shortest
# input paths (score_data into the west stage) lost up to 20 ps of hold
# between the global route and the extracted layout, where no repair had
# run (runs/power_recovery.rst). The SDC is read again on the extracted
# wires, so that the port budgets count from the reference register as the
# routed tree has it, and setup is kept in hand too.
source $::env(BASE_POST_DETAIL_ROUTE_TCL)
source $::env(ROUTED_HOLD_TCL)
source $::env(BASE_POST_DETAIL_ROUTE_TCL)

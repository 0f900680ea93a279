# Power pricing for this stage (POWER_PRICING_TCL), the clock gates in
# pairs (flow/scripts/gate_merge.tcl), then the 1100 grade's hook
# (BASE_PRE_CTS_TCL).
source $::env(POWER_PRICING_TCL)
source $::env(GATE_MERGE_TCL)
source $::env(BASE_PRE_CTS_TCL)

# Power pricing for this stage (POWER_PRICING_TCL), the clock gates in
# pairs where the build asks for them (GATE_MERGE_TCL), then the 1100
# grade's hook (BASE_PRE_CTS_TCL).
source $::env(POWER_PRICING_TCL)
if {$::env(GATE_MERGE_TCL) ne ""} {
  source $::env(GATE_MERGE_TCL)
}
source $::env(BASE_PRE_CTS_TCL)

# Power pricing for this stage (POWER_PRICING_TCL).
source $::env(POWER_PRICING_TCL)

# Power pricing and the build's repair options at the global route as well.
source $::env(POWER_PRICING_TCL)
source $::env(POWER_REPAIR_ARGS_TCL)

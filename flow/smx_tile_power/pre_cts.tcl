# Power pricing for this stage (POWER_PRICING_TCL), then the 1100 grade's
# hook (BASE_PRE_CTS_TCL).
source $::env(POWER_PRICING_TCL)
source $::env(BASE_PRE_CTS_TCL)

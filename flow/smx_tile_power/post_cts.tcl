# The gate buffers go (flow/scripts/gate_buffers.tcl), then the 1100
# grade's repair after the tree (BASE_POST_CTS_TCL), with the build's
# repair options (flow/scripts/power_repair_args.tcl).
if {$::env(GATE_BUFFERS_TCL) ne ""} { source $::env(GATE_BUFFERS_TCL) }
source $::env(POWER_REPAIR_ARGS_TCL)
source $::env(BASE_POST_CTS_TCL)

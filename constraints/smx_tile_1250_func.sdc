# CLOCK
# The 1250 grade: the core clock at 800 ps.
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift is off in functional operation. This also holds the test enable
# of every clock gate low, so the gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# STREAM AND CONTROL INPUTS FROM THE SPINE
set spine_inputs [get_ports {rst_in stall_in in_* cfg_*}]
set_input_delay {*}$outside -max 500 $spine_inputs
set_input_delay {*}$outside -min 20 $spine_inputs

# STREAM OUTPUTS TO THE EAST STAGING
set spine_outputs [get_ports {out_*}]
set_output_delay {*}$outside -max 480 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# SCAN CHAIN PORTS
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 480 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# CLOCKS
# The 1250 grade: the core clock at 800 ps, and the bounds between the
# clocks at one core period of this grade.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Every chain shifts at 100 MHz on both clocks.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# score stream, west
set_input_delay {*}$core -max 365 [get_ports {score_valid score_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {score_valid score_data[*]}]
set_output_delay {*}$core -max 365 [get_ports score_ready]
set_output_delay {*}$core -min 0 [get_ports score_ready]

# probability stream, east
set_input_delay {*}$core -max 410 [get_ports prob_ready]
set_input_delay {*}$core -min 0 [get_ports prob_ready]
set_output_delay {*}$core -max 365 [get_ports {prob_valid prob_data[*] prob_first prob_last}]
set_output_delay {*}$core -min 0 [get_ports {prob_valid prob_data[*] prob_first prob_last}]

# statistics stream, east
set_output_delay {*}$core -max 455 [get_ports {stat_valid stat_data[*] stat_kind[*]}]
set_output_delay {*}$core -min 0 [get_ports {stat_valid stat_data[*] stat_kind[*]}]

# APB, north
set_input_delay {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan, north
# Chains 0 to 31 hold clk flops and chain 32 the pclk flops. The tester
# gets half of the shift period each way.
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend chain_inputs scan_in\[$chain\]
  lappend chain_outputs scan_out\[$chain\]
}
set_input_delay {*}$core -max 5000 [get_ports $chain_inputs]
set_input_delay {*}$core -min 0 [get_ports $chain_inputs]
set_output_delay {*}$core -max 5000 [get_ports $chain_outputs]
set_output_delay {*}$core -min 0 [get_ports $chain_outputs]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[32]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[32]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[32]}]

# RESETS
# rst_n and presetn are asynchronous and go only to their two-flop
# synchronizers. Bound the wire to the first stage by the functional period
# of its clock, and drop hold, which has no meaning for an asynchronous edge.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# Configuration and status cross by four-phase handshakes whose data holds
# still until the synchronized request is seen. Bound every path between
# the clocks by one functional core period, as in functional mode, and
# drop hold.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

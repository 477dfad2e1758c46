# tiq_top scan shift constraints

# Times are in ps and capacitances in fF.

# core clock as the shift clock, 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register port clock, 100 MHz, asynchronous to core_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The payload macro has a typical view only, so its own delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Hold scan_en high: this mode is the shift itself.
set_case_analysis 1 [get_ports scan_en]

# Hold bit 5 of the clusters' free counts at 0. A count never exceeds
# SQ_ENTRIES = 24, so the cluster ties the bit low and its timing model gives
# the pin no arc, which would leave dispatch's pin without a launching clock.
set_case_analysis 0 [get_pins {u_cluster*/qc_free0[5] u_cluster*/qc_free1[5]}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set register_port [at_mean_arrival cfg_clk]

# register port and chain 8 on cfg_clk, 4 ns each way
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* {scan_in[8]}}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* {scan_out[8]}}]
set_input_delay {*}$register_port -max 4000 $cfg_inputs
set_input_delay {*}$register_port -min 0 $cfg_inputs
set_output_delay {*}$register_port -max 4000 $cfg_outputs
set_output_delay {*}$register_port -min 0 $cfg_outputs

# every other port on core_clk, 4 ns each way
set core_inputs [get_ports {rn_valid* rn_uop* fl_* res_* ld_c*_cancel* scan_en {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]}}]
set core_outputs [get_ports {rn_credit* iss_* ld_c*_grant* {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]} {scan_out[6]} {scan_out[7]}}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Bound the resets' asynchronous assertion to one core cycle. They reach only
# the synchronizers' clear pins, whose release is timed as recovery.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Bound register port crossings to one core cycle, without clock latency.
# Hold is not checked because the clocks have no fixed phase.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# tiq_cluster functional constraints

# Times are in ps and capacitances in fF.

# core clock, 900 MHz
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The payload macro has a typical view only, so its own delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Hold scan_en low in sign-off's functional mode. The flow leaves it free, so
# that shift paths into SI pins get their hold repair.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# dispatch slots and allocation bus, north strip
set_input_delay {*}$outside -max 550 [get_ports {dq_* da_*}]
set_input_delay {*}$outside -min 0 [get_ports {dq_* da_*}]

# freed entries and flushed copies to dispatch, north strip
set_output_delay {*}$outside -max 811 [get_ports qc_*]
set_output_delay {*}$outside -min 0 [get_ports qc_*]

# registered flush from the top
set_input_delay {*}$outside -max 350 [get_ports fl_*]
set_input_delay {*}$outside -min 0 [get_ports fl_*]

# qualified load cancels, combinational through the top from the die pins
set_input_delay {*}$outside -max 700 [get_ports lc_*]
set_input_delay {*}$outside -min 0 [get_ports lc_*]

# issue ports and load grant to the die's south pins
set_output_delay {*}$outside -max 505 [get_ports iss_*]
set_output_delay {*}$outside -min 0 [get_ports iss_*]
set_output_delay {*}$outside -max 450 [get_ports ld_*]
set_output_delay {*}$outside -min 0 [get_ports ld_*]

# result tags from the die's south pins
set_input_delay {*}$outside -max 505 [get_ports res_*]
set_input_delay {*}$outside -min 0 [get_ports res_*]

# ring lanes to and from the station below
set_output_delay {*}$outside -max 500 [get_ports rg_out_*]
set_output_delay {*}$outside -min 0 [get_ports rg_out_*]
set_input_delay {*}$outside -max 300 [get_ports rg_in_*]
set_input_delay {*}$outside -min 0 [get_ports rg_in_*]

# event pulses to the counters
set_output_delay {*}$outside -max 811 [get_ports pe_*]
set_output_delay {*}$outside -min 0 [get_ports pe_*]

# reset and cluster number from the top, the number tied
set_input_delay {*}$outside -max 400 [get_ports {rst_n cl_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cl_id*}]

# scan, between neighbouring partitions
set_input_delay {*}$outside -max 550 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 811 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

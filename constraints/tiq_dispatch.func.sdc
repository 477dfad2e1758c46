# tiq_dispatch functional constraints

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

# rename link from the die's north pins
set_input_delay {*}$outside -max 560 [get_ports {rn_valid* rn_uop*}]
set_input_delay {*}$outside -min 0 [get_ports {rn_valid* rn_uop*}]
set_output_delay {*}$outside -max 560 [get_ports rn_credit*]
set_output_delay {*}$outside -min 0 [get_ports rn_credit*]

# registered flush from the stage right above the pins
set_input_delay {*}$outside -max 200 [get_ports fl_*]
set_input_delay {*}$outside -min 0 [get_ports fl_*]

# control bits from the register port in the top column
set_input_delay {*}$outside -max 350 [get_ports cs_*]
set_input_delay {*}$outside -min 0 [get_ports cs_*]

# cluster slots and allocation bus, north strip
set_output_delay {*}$outside -max 811 [get_ports {dq_* da_*}]
set_output_delay {*}$outside -min 0 [get_ports {dq_* da_*}]

# freed entries and flushed copies from the clusters, north strip
set_input_delay {*}$outside -max 500 [get_ports qc_*]
set_input_delay {*}$outside -min 0 [get_ports qc_*]

# event pulses to the counters
set_output_delay {*}$outside -max 811 [get_ports pe_*]
set_output_delay {*}$outside -min 0 [get_ports pe_*]

# reset from the top
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan, between neighbouring partitions
set_input_delay {*}$outside -max 550 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 811 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

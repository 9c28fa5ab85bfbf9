# willet_xt scan shift

# Core period
# The core period of the 1.2 GHz grade, which bounds the asynchronous resets below.
# The 1.125 GHz part reads the same file with clk_period set to 888.9
# beforehand; every figure below that follows the clock is derived from this one variable.
if {![info exists ::clk_period]} {
    set ::clk_period 833.3
}

# Shift clock
# The tester drives the same shift clock on both clock ports.
create_clock -name scan_clk -period 5000 [get_ports {clk axi_clk}]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable held high
# The tester keeps scan_en at 1 for the whole shift, which selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean register clock
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
set inputs [delete_from_list [all_inputs] [get_ports {clk axi_clk rst_n axi_rst_n scan_en}]]
set outputs [all_outputs]

# Scan chains and held ports
# Every port gets a fifth of the shift period outside. The functional ports only hold their
# levels here.
set_input_delay {*}$shift -max 1000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 1000 $outputs
set_output_delay {*}$shift -min 0 $outputs

# Asynchronous resets
# rst_n and axi_rst_n reach only the clear pins of their synchronizers. Their delay is bounded
# by one core period, and the removal check is dropped because assertion is asynchronous by design.
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

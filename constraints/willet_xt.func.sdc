# willet_xt functional mode

# Core period
# The 1.2 GHz grade. The 1.125 GHz part reads the same file with clk_period set to 888.9
# beforehand; every figure below that follows the clock is derived from this one variable.
if {![info exists ::clk_period]} {
    set ::clk_period 833.3
}

# Core and AXI4-Lite clocks
# axi_clk runs at half the core rate from the same origin, so the two are timed together.
create_clock -name clk -period $::clk_period [get_ports clk]
create_clock -name axi_clk -period [expr {2 * $::clk_period}] -waveform [list 0 $::clk_period] [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable held low
# The functional mode times the data inputs of the scan flops, so the tester keeps scan_en at 0.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean register clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Links
set link_inputs [get_ports {link_valid* link_data*}]
set_input_delay {*}$core -max 360 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 360 [get_ports link_ready*]
set_output_delay {*}$core -min 0 [get_ports link_ready*]

# Event time
set_input_delay {*}$core -max 400 [get_ports {evt_valid evt_time*}]
set_input_delay {*}$core -min 0 [get_ports {evt_valid evt_time*}]

# Segment outputs
set_input_delay {*}$core -max 445 [get_ports seg_ready*]
set_input_delay {*}$core -min 0 [get_ports seg_ready*]
set_output_delay {*}$core -max 445 [get_ports {seg_valid* seg_data*}]
set_output_delay {*}$core -min 0 [get_ports {seg_valid* seg_data*}]

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 710 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 710 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan ports
# The chains do not move in this mode, but their ports keep 100 ps so that no endpoint is
# left unconstrained. A chain can end in a superlayer copy 430 um from the scan pins, and
# that wire is all a larger share would measure.
set_input_delay {*}$core -max 100 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Asynchronous resets
# rst_n and axi_rst_n reach only the clear pins of their synchronizers, which release on
# their own clock. Their delay is bounded by one core period, and the removal check is
# dropped because assertion is asynchronous by design.
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

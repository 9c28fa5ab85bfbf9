# willet_ingest functional mode

# Core period
# The 1.2 GHz grade. The 1.125 GHz part reads the same file with clk_period set to 888.9
# beforehand; every figure below that follows the clock is derived from this one variable.
if {![info exists ::clk_period]} {
    set ::clk_period 833.3
}

# Core clock
create_clock -name clk -period $::clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Links and event time
# These ports pass straight through the top, so they take the top's budget plus the top's own
# share: 50 ps of wiring for the event time, 110 ps for link_valid and link_data, and 260 ps
# for link_ready, which also passes the top's reset gate and its port buffer. The top's shares
# are sized from the routed paths of release 1.1 (about 91 ps in, 251 ps out).
set link_inputs [get_ports {link_valid* link_data*}]
set_input_delay {*}$core -max 470 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 620 [get_ports link_ready*]
set_output_delay {*}$core -min 0 [get_ports link_ready*]
set_input_delay {*}$core -max 450 [get_ports {evt_valid evt_time*}]
set_input_delay {*}$core -min 0 [get_ports {evt_valid evt_time*}]

# Partition ports
# As for the superlayer partition: 234.1 ps inside, 572 ps outside.
set inputs [get_ports {rst_n hit_credit* cfg_* scan_in*}]
set outputs [get_ports {hit_valid* hit_data* hit_frontier* stat_data* scan_out*}]
set_input_delay {*}$core -max 572 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 572 $outputs
set_output_delay {*}$core -min 0 $outputs

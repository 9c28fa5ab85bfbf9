# willet_sl functional mode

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

# SRAM derate
# The SRAM views are typical only, so the macros take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

# Scan enable held low
# The functional mode times the data inputs of the scan flops, so the tester keeps scan_en at 0.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean register clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set outputs [all_outputs]

# Partition ports
# A path across a partition edge has the period less the setup uncertainty, 806.3 ps at the
# grade. The top's wire keeps its 338.1 ps of release 1.1, since the floorplan is unchanged,
# and each partition gets half of the rest, 234.1 ps; the 572 ps outside is the top's wire
# and the other partition's share (willet-xt constraints, Partition budgets).
set_input_delay {*}$core -max 572 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 572 $outputs
set_output_delay {*}$core -min 0 $outputs

# Stage 2 reserve of the fitter ring
# Every register that stage 2 loads from the side decision (sides, selected
# positions, changed flag) keeps 130 ps of setup slack against the clock, so
# that the second stepping's window detect and multiplexer fit there without
# touching the clock tree or the ring's six cycles.
set stage2_endpoints [get_cells -hierarchical {*r3_sides* *r3_x* *r3_changed*}]
set_max_delay [expr {$::clk_period - 130}] -to $stage2_endpoints

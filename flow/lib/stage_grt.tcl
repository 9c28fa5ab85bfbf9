# Global route stage

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/report.tcl
source $flow_lib/route_report.tcl
source $flow_lib/clock_tree.tcl
source $flow_lib/pins.tcl
source $flow_lib/../$flow_level/setup.tcl
source $flow_lib/../$flow_level/clock.tcl

open_stage 3_cts [expr {[info exists extra_libs] ? $extra_libs : {}}]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook read

# Legalize the repaired cells and route them again
proc legalize_and_route {} {
    global flow_out
    global_route -start_incremental
    fence_hold_buffers
    detailed_placement
    global_route -end_incremental -guide_file $flow_out/4_grt.guide
    check_placement -verbose
}

# Route on the gcell grid
# Overflow stops the stage: its cause is looked for in the congestion report and the
# picture, not swept away by settings.
set reports $flow_out/reports
file mkdir $reports
flow_step "global route"
set routed [captured $reports/4_grt.route.log {
    global_route -guide_file $flow_out/4_grt.guide -congestion_report_file $reports/4_grt.congestion.rpt \
        -critical_nets_percentage 10 -verbose
}]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $routed -> - - overflow]} {
    flow_fail "global route left no congestion report:\n[join [lrange [split $routed \n] end-5 end] \n]"
}
flow_step "global route: overflow $overflow"
if {$overflow > 0} {
    flow_fail "global route overflows on $overflow tracks"
}

# Repair hold on the routed estimate, with the port budgets behind the routed tree
# Setup and the limits are repaired after detailed routing, on extracted wires. Setup
# repair here misjudged the nets that the SRAM columns force round (it counted -41 ps
# where the routes gave -103 ps), and the moves it took back left hold worse.
estimate_parasitics -global_routing
read_behind_tree
flow_step "repair_timing -hold on global routes"
with_hold_cells {
    repair_timing -hold -hold_margin $hold_margin
}
legalize_and_route

# Check antennas
# The platform's technology LEF carries no antenna rules and the kit has no diode cell, so
# the check is run for its record and any violation it finds stops the stage.
set antenna_count [check_antennas -report_file $reports/4_grt.antenna.rpt]
if {$antenna_count ne "" && $antenna_count > 0} {
    flow_fail "$antenna_count nets break the antenna rules"
}
flow_step "antennas: [expr {$antenna_count eq "" ? 0 : $antenna_count}] violations"

estimate_parasitics -global_routing
report_routed 4_grt [expr {[info exists keepout_box] ? $keepout_box : {}}] \
    [list slvt_pct [format %.1f [expr {100 * [slvt_share]}]] overflow $overflow]
stage_figures $flow_out/reports/4_grt.summary
save_stage 4_grt

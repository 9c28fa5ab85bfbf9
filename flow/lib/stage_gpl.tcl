# Global placement stage

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/scan.tcl
source $flow_lib/../$flow_level/setup.tcl
source $flow_lib/../$flow_level/clock.tcl

open_stage 1_floorplan [expr {[info exists extra_libs] ? $extra_libs : {}}]
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook read

# Place once to find where the flops sit
flow_step "global placement, first pass"
global_placement -timing_driven -density $place_density

# Stitch the chains by location
if {$design_kind eq "partition"} {
    stitch_chains $scan_chains
} else {
    stitch_tails $scan_tail_chains
}

# Place again with the chains in
flow_step "global placement, incremental"
global_placement -incremental -timing_driven -density $place_density

# Give scan_en a buffer tree by location
buffer_enable_tree scan_en BUFx4_ASAP7_75t_R 32 [expr {[info exists scan_enable_span] ? $scan_enable_span : 0}]

# Legalize, so that the checks and the early sign-off read cells on their rows
detailed_placement

estimate_parasitics -placement
check_placement -verbose
check_stage 2_1_gpl
save_stage 2_1_gpl

# Placement stage

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/scan.tcl
source $flow_lib/pins.tcl
source $flow_lib/report.tcl
source $flow_lib/../$flow_level/setup.tcl
source $flow_lib/../$flow_level/clock.tcl
source $flow_lib/../$flow_level/eco.tcl

open_stage 2_1_gpl [expr {[info exists extra_libs] ? $extra_libs : {}}]
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook read

# Buffer every port that switches
# The partition's pins face long wires at the top, so each port gets a buffer of its own
# beside the pin. The clock and the scan enable tree are left to their own trees.
flow_step "port buffers"
buffer_ports -buffer_cell $port_buffer
if {[info exists port_buffer_fences]} {
    foreach {pattern name} $port_buffer_fences {
        fence_port_buffers $pattern $name
    }
}

# Repair slew, load and fanout, then legalize
flow_step "repair_design"
estimate_parasitics -placement
repair_design
flow_step "detailed placement"
detailed_placement
improve_placement
check_placement -verbose

# Report timing, size and the fitter
set hole [expr {[info exists keepout_box] ? $keepout_box : {}}]
report_placed 2_place $hole
if {[info exists stage2_net_pattern]} {
    report_stage2 2_place $stage2_net_pattern $stage2_registers $stage2_required_slack
}
if {[info exists eco_unit_pattern]} {
    set room [unit_room $eco_unit_pattern]
    set free [dict get $room free]
    set verdict [expr {$free >= $eco_room_min ? "meets" : "misses"}]
    flow_step [format "ECO room: %.0f um2 free in the fitter's box %s, %s the %.0f um2 asked" \
        $free [dict get $room box] $verdict $eco_room_min]
}

save_stage 2_place

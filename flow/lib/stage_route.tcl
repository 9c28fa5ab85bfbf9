# Detailed route stage

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/report.tcl
source $flow_lib/route_report.tcl
source $flow_lib/clock_tree.tcl
source $flow_lib/scan.tcl
source $flow_lib/../$flow_level/setup.tcl
source $flow_lib/../$flow_level/clock.tcl

open_stage 4_grt [expr {[info exists extra_libs] ? $extra_libs : {}}]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook read

# Rebuild the guides from the global routes
flow_step "global route for the guides"
global_route -guide_file $flow_out/5_route.guide
estimate_parasitics -global_routing
read_behind_tree

# Route on the tracks
set reports $flow_out/reports
file mkdir $reports
flow_step "detailed route"
detailed_route -output_drc $reports/5_route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# Release the scan enable tree to the repair
# Placement keeps the repair steps off the tree, but its upper nets span the partition
# and break the slew limit once routed, so the routed repair may buffer them.
set released 0
foreach net [[block] getNets] {
    if {[$net isDoNotTouch] && [string match scan_en* [$net getName]]} {
        $net setDoNotTouch 0
        incr released
    }
}
flow_step "scan_en: $released tree nets released to the repair"

# Repair the scan enable tree before the delay cells are free
# No mode of the flow times the scan enable's nets, so only the slew limit judges them. With
# the delay cells free, the routed repair put a buffer at the top's scan_en port and then
# took an HB1xp67 for it, which drove the tree's first level to 395 ps at the slow corner
# (run repair-1). A level that sets scan_en_limits_first has one routed round repair the
# limits before the delay cells are free; the tree's nets and buffers, those that the round
# added among them, are then held through the rounds that may take the delay cells.
if {[info exists scan_en_limits_first] && $scan_en_limits_first} {
    if {[info commands ::pnr_hook_routed_limits] ne ""} {
        flow_step "repair of the limits on extracted wires"
        flow_hook routed_limits $platform_dir/rcx_patterns.rules $reports/5_route.drc.rpt
    }
    flow_step "scan_en: [hold_enable_tree scan_en] tree buffers held"
}

# Repair setup, hold and the limits on extracted wires, and even out the routed tree
# Setup is repaired here rather than on global routes, whose repair misjudged the nets
# that the SRAM columns force round. Without the hook the routed design is left as it is.
set keep_trunks [expr {[info exists cts_keep_trunks] && $cts_keep_trunks}]
if {$keep_trunks} {
    keep_clock_trunks 1
}
if {[info commands ::pnr_hook_routed_repair] ne ""} {
    flow_step "repair on extracted wires"
    with_hold_cells {
        flow_hook routed_repair $hold_margin $cts_max_slew $cts_max_skew \
            $platform_dir/rcx_patterns.rules $reports/5_route.drc.rpt \
            [expr {[info exists hold_after_tree] ? $hold_after_tree : 0}]
    }
} else {
    flow_step "no repair on extracted wires"
}
if {$keep_trunks} {
    keep_clock_trunks 0
}
check_placement -verbose

# Count what the router left
set violations [drc_count $reports/5_route.drc.rpt]
set summary [open $reports/5_route.summary w]
puts $summary "router_violations $violations"
close $summary
flow_step "detailed route: $violations violations left"

stage_figures $flow_out/reports/5_route.summary
save_stage 5_route

# Clock tree stage

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/report.tcl
source $flow_lib/route_report.tcl
source $flow_lib/clock_tree.tcl
source $flow_lib/pins.tcl
source $flow_lib/scan.tcl
source $flow_lib/../$flow_level/setup.tcl
source $flow_lib/../$flow_level/clock.tcl

open_stage 2_place [expr {[info exists extra_libs] ? $extra_libs : {}}]
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook read

# Estimate clock wires on the tree's layer
set_wire_rc -clock -layer $cts_wire_layer

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of
# the flops beside them, so their pins are hung on the register tree once it is built.
set held_pins {}
if {[info exists cts_sram_masters]} {
    set held_pins [detach_clock_pins $cts_sram_masters]
}

# Build the tree
flow_step "clock tree from [get_full_name [get_ports clk]]"
if {[info commands ::pnr_hook_clock_tree] ne ""} {
    flow_hook clock_tree $cts_buffers $cts_max_skew $cts_max_slew
} else {
    clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0]
}
set_propagated_clock [all_clocks]

# Keep every leaf on one side of the SRAM columns
foreach port [clock_ports] {
    rehang_blocked_sinks $port
}

# Hang the SRAMs on the register tree
foreach held $held_pins {
    attach_to_leaf {*}$held [lindex $cts_buffers 0]
}

# Drive small gated groups from their gates
if {[info exists cts_gate_direct]} {
    foreach {port max_sinks} $cts_gate_direct {
        drive_gated_sinks_directly $port $max_sinks
    }
}

# Repeat the tree's long wires
if {[info exists cts_repeat_distance]} {
    repeat_long_clock_nets $cts_repeat_distance [lindex $cts_buffers 0]
}
if {[info exists cts_trunk_cell]} {
    size_clock_trunks $cts_trunk_cell $cts_ladder
}

# Strengthen the leaves whose pins are over the slew aim
strengthen_clock_leaves $cts_max_slew $cts_buffers $cts_strengthen_trunks \
    [expr {[info exists cts_ladder] ? $cts_ladder : {}}] [expr {[info exists cts_split_leaves] ? $cts_split_leaves : 1}]

# Place again the repeaters that legalizing took off their way
# A repeater placed in the 1 um between the register file fence and a superlayer copy, where
# no cell fits, was legalized to the die's north row, and left a 140 um net from its driver
# on the AXI4-Lite tree (run repair-3). After a first legalizing, each repeater whose input
# net runs past the repeat distance is placed again halfway to its loads, 3 um clear of the
# macros and fences, or inside a fence by 2 um, joining it, where it must stand in one.
if {[info exists cts_repeat_distance]} {
    global_connect
    detailed_placement
    if {[recenter_clock_repeaters $cts_repeat_distance] > 0} {
        global_connect
        detailed_placement
    }
}

# Take out light buffers above port registers that the tree clocks late
if {[info exists cts_port_clock_aim]} {
    source $flow_lib/port_clocks.tcl
    pull_port_registers clk $cts_port_clock_aim [lindex $cts_ladder end]
}

# Delay port registers that the tree clocks early
if {[info exists cts_port_clock_early]} {
    source $flow_lib/port_clocks.tcl
    push_port_registers clk $cts_port_clock_early [lindex $cts_buffers end]
}

# Delay the top's registers behind partitions that the tree reaches late
if {[info exists cts_block_masters] && [info exists cts_delay_register_leaves]} {
    delay_register_leaves $cts_block_masters [file join $flow_out .. ..] clk 12.0
}

# Take port registers that the leaf delays made late back past them
if {[info exists cts_port_clock_late_aim]} {
    source $flow_lib/port_clocks.tcl
    pull_port_registers_past_delays clk $cts_port_clock_late_aim
    # The AXI4-Lite clock's period, and with it the sign-off's bound, is twice the core's
    pull_port_registers_past_delays axi_clk [expr {2 * $cts_port_clock_late_aim}]
}

# Hang port registers behind a detour of the tree on a nearer net of their branch
if {[info exists cts_port_clock_detour]} {
    source $flow_lib/port_clocks.tcl
    foreach {clock aim reach} $cts_port_clock_detour {
        rehang_detoured_port_sinks $clock $aim $reach
    }
}

# Delay the partitions' clock pins to meet the top's registers
if {[info exists cts_block_masters]} {
    balance_block_clocks $cts_block_masters [file join $flow_out .. ..] clk [lindex $cts_buffers 0] 12.0 \
        [expr {[info exists cts_block_extra] ? $cts_block_extra : {}}]
}

# Delay the trees of clocks that are timed with a later one
if {[info exists cts_balanced_clocks]} {
    foreach {follower leader} $cts_balanced_clocks {
        balance_clock_root $follower $leader [lindex $cts_buffers 0]
    }
}

# Order the scan chains again by clock leaf
if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
    order_chains_by_leaf $scan_chains
}
global_connect
detailed_placement
estimate_parasitics -placement

# Read the constraints again behind the tree
# The port budgets count from the mean register arrival, which the constraints find only
# once clock_tree_built is set.
read_behind_tree
estimate_parasitics -placement

# Repair setup, then hold at both corners
flow_step "repair_timing after the tree"
repair_design
repair_timing -setup -setup_margin $setup_margin
with_hold_cells {
    repair_timing -hold -hold_margin $hold_margin
}

# Strengthen the leaves again, since the repair sizes up registers behind them
strengthen_clock_leaves $cts_max_slew $cts_buffers $cts_strengthen_trunks \
    [expr {[info exists cts_ladder] ? $cts_ladder : {}}] [expr {[info exists cts_split_leaves] ? $cts_split_leaves : 1}]
fence_hold_buffers
flow_step "detailed placement"
detailed_placement
check_placement -verbose

report_placed 3_cts [expr {[info exists keepout_box] ? $keepout_box : {}}]
report_tree 3_cts_tree
stage_figures $flow_out/reports/3_cts.summary
save_stage 3_cts

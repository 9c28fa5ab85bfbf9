# Superlayer partition settings

set design willet_sl
set design_kind partition

# Size target
# Sign-off counts cells, taps and macros over the core less the hole, on the routed layout.
# The scan swap is counted exactly; the clock tree, hold buffers and repair take the growth below.
set target_utilization 0.52
set repair_growth 0.12

# Hole of the die's keep-out, which falls inside u_sl0
set keepout_box [dict get [chip_plan] hole]
set keepout_layers {M1 M2 M3 M4}

# Core inside the outline
# The west and north margins keep the SRAM columns, the pin strip and the M5 straps where they
# were. The east and south margins are one row: with 1.08 um on every side the routed layout
# used 53.1% of the core less the hole against the 52% target (run repair-5), in an outline
# that the die-area goal does not let grow. The top keeps its own cells 1.08 um east and west
# and 0.54 um north and south of each copy (macro_halo in the top's setup.tcl).
set core_margin 1.08
set core_margin_far 0.27

# Routing and supply layers
set signal_layers M2-M5
set supply_pin_layer M5

# Macros and their spacing to rows
# Lane 1's column is mirrored so that both pin edges face the channel.
set macro_halo {1.08 0.54}
set sram_channel 18.0
set sram_north_strip 10.8
set sram_stack_gap 1.08
set macro_orients {
    *wire_table0* R0
    *xt_table0* R0
    *wire_table1* MY
    *xt_table1* MY
}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# Pin sides
# The south row of copies is R0 and the north row MX, so the north edge of the master faces the channel.
set pin_sides {
    hit_* top
    seg_* top
    cfg_* top
    stat_* top
    scan_* top
    clk top
    rst_n top
}

# Scan
set scan_chains 4

# Chains ordered again by clock leaf once the tree is built
# Stitched by location alone, 7,674 of the 11,210 hops between flops joined two clock nets,
# and 2,177 of them took 2,939 hold cells (181 um2) for the skew between the nets, against
# 48 cells on the 3,536 hops inside one net (run repair-5). Each chain keeps its flops and
# its ports and visits them leaf by leaf once the tree is built.
set scan_order_by_leaf 1

# Last setup misses
# The whole sign-off of the first base at 833.3 ps read one hit input 0.05 ps short where
# the flow read 0.4 ps; its path was a port buffer and two hold cells, all RVT. The finish
# stage takes SLVT twins on the paths under 6 ps while hold stays at 10 ps (run grade-1).
set final_setup_aim 6.0
set final_hold_floor 10.0

# Placement
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_L

# Spare cells for a metal-only second stepping
# One cluster beside each layer's stage 2 side select (layer: 21 residual bits, 19 position
# registers), tied through one tie pair a cluster. The clusters' cells come from the spare plan.
source [file join [file dirname [info script]] spares.tcl]
set spare_layer_bits 21
set spare_layer_positions 19
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_spacing 2.0

# Units of the timing report (flow library, unit report)
# The stage 2 endpoints of R3 are held 130 ps inside the clock by the functional constraints.
set timing_units {
    {"R1 stage 6, slot entry" registers {u_fit_path.u_fitter.r1_*}}
    {"R2 stage 1, predictions" registers {u_fit_path.u_fitter.r2_*}}
    {"R3 stage 2, sides" registers {u_fit_path.u_fitter.r3_*} 130}
    {"R4 stage 3, product rows" registers {u_fit_path.u_fitter.r4_*}}
    {"R5 stage 4, final adders" registers {u_fit_path.u_fitter.r5_*}}
    {"R6 stage 5, line carried" registers {u_fit_path.u_fitter.r6_*}}
    {"fitter, outside the ring" registers {u_fit_path.u_fitter.*}}
    {"lane 0" registers {u_lane0.*}}
    {"lane 1" registers {u_lane1.*}}
    {"lane receive queues" registers {u_rx_queue*}}
    {"wire and x-t tables" registers {u_wire_table* u_xt_table*}}
    {"layer queues" registers {u_fit_path.u_layer_queues.*}}
    {"builder" registers {u_fit_path.u_builder.*}}
    {"frontier" registers {u_frontier.*}}
    {"exit buffer" registers {u_fit_path.u_exit_buffer.*}}
    {"configuration" registers {u_config.*}}
    {"hit inputs" from {hit_valid* hit_data* hit_frontier*}}
    {"hit credit output" to {hit_credit*}}
    {"segment outputs" to {seg_valid seg_data*}}
    {"segment credit input" from {seg_credit}}
    {"configuration inputs" from {cfg_*}}
    {"status outputs" to {stat_data*}}
}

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
set core_margin 1.08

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

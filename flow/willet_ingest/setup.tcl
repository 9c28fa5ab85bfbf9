# Ingest partition settings

set design willet_ingest
set design_kind partition

# Size target
# The scan swap is counted exactly; the clock tree, hold buffers and repair take the growth below.
set target_utilization 0.54
set repair_growth 0.12

# Core inside the outline
set core_margin 1.08

# Routing and supply layers
set signal_layers M2-M5
set supply_pin_layer M5

# Macros and their spacing to rows
set macro_halo {1.08 0.54}
set macro_orients {}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# Pin sides
# Links and event time come in on the west edge of the die. Hits leave east toward the
# channel between the superlayer rows, and the register file sits north of the partition.
set pin_sides {
    link_* left
    evt_* left
    hit_* right
    cfg_* top
    stat_* top
    scan_* top
    clk top
    rst_n top
}

# Scan
set scan_chains 4

# Placement
set place_density 0.64
set port_buffer BUFx4_ASAP7_75t_L

# Units of the timing report (flow library, unit report)
set timing_units {
    {"links" registers {g_link*u_link.*}}
    {"crossbar ports" registers {g_port*u_port.*}}
    {"mask" registers {u_mask.*}}
    {"frontier" registers {u_frontier.*}}
    {"configuration" registers {u_config.*}}
    {"drop counters" registers {u_window_drops.* u_mask_drops.*}}
    {"link inputs" from {link_valid* link_data*}}
    {"link_ready outputs" to {link_ready*}}
    {"event time inputs" from {evt_valid evt_time*}}
    {"hit outputs" to {hit_valid* hit_data* hit_frontier*}}
    {"hit credit inputs" from {hit_credit*}}
    {"configuration inputs" from {cfg_*}}
    {"status outputs" to {stat_data*}}
}

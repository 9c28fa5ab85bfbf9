# Top level settings

set design willet_xt
set design_kind top

# Die keep-out of the process and temperature monitor
set keepout_box [dict get [chip_plan] keepout]
set keepout_layers {M1 M2 M3 M4}

# Core inside the die
set core_margin 1.08

# Routing and supply layers
# Signals take M1 to M7 over the channels; the supply mesh runs on M8 and M9 and the bumps sit on M9.
set signal_layers M2-M7
set supply_pin_layer M9

# Partition views from their routed layouts
# The superlayer's come from its layout before the spare cells (folder impl), which the
# spares leave as they are: the top is laid out against them, and signed off against the
# final layout's views beside them.
set extra_lefs {}
set extra_libs {}
set partition_views {willet_sl pnr/impl willet_ingest pnr}
foreach partition {willet_sl willet_ingest} {
    set view_dir [file join $flow_out .. .. $partition {*}[file split [dict get $partition_views $partition]]]
    lappend extra_lefs $view_dir/$partition.lef
    dict lappend extra_libs slow $view_dir/${partition}_slow.lib
    dict lappend extra_libs fast $view_dir/${partition}_fast.lib
}

# Partitions and their spacing to the top's rows
set macro_halo {1.08 0.54}
set macro_orients {
    u_ingest R0
    u_sl0 R0
    u_sl1 R0
    u_sl2 MX
    u_sl3 MX
}
set macro_places {}
foreach {name -} $macro_orients {
    dict set macro_places $name [lrange [dict get [chip_plan] $name] 0 1]
}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# Pin sides
set pin_sides {
    link_* left
    evt_* left
    seg_* right
    s_axi_* top
    clk top
    axi_clk top
    rst_n top
    axi_rst_n top
    scan_* top
}

# Scan
# The partitions' chains are joined in the netlist; the top's own flops go at the end of
# chains 4 to 7, which pass through no ingest chain.
set scan_chains 8
set scan_tail_chains {4 5 6 7}
set chain_segments {
    {u_ingest:0 u_sl0:0 u_sl0:1}
    {u_ingest:1 u_sl0:2 u_sl0:3}
    {u_ingest:2 u_sl1:0 u_sl1:1}
    {u_ingest:3 u_sl1:2 u_sl1:3}
    {u_sl2:0 u_sl2:1}
    {u_sl2:2 u_sl2:3}
    {u_sl3:0 u_sl3:1}
    {u_sl3:2 u_sl3:3}
}

# Units of the top and their fences
set register_units {*u_axi_slave* *u_loader* *u_status*}
set merger_units {*u_merger*}
set merger_strip 18.0

# Bumps of each rail on M9
set bump_pitch 50.0

# Scan enable tree
# The top's flops lie in fences far apart, and groups of 32 of them spanned the die and broke
# the slew limit on the scan enable pins by more than twice, so no group spans over 40 um.
set scan_enable_span 40.0

# Placement
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_L

# Fences of the port buffers
# The fences are exclusive, so a buffer left out of them is pushed off its pin into the
# channel mouth beside the merger, which then overflows.
set port_buffer_fences {
    seg_* merger
    s_axi_* register_file
}

# Units of the timing report (flow library, unit report)
set timing_units {
    {"merger registers" registers {u_merger.*}}
    {"merger from seg_ready" from {seg_ready*}}
    {"segment outputs" to {seg_valid* seg_data*}}
    {"loader" registers {u_loader.*}}
    {"register file and AXI4-Lite" registers {u_axi_slave.*}}
    {"status" registers {u_status.*}}
    {"reset synchronizers" registers {u_core_reset_sync.* u_axi_reset_sync.*}}
    {"AXI4-Lite inputs" from {s_axi_*}}
    {"AXI4-Lite outputs" to {s_axi_*}}
    {"link inputs" from {link_valid* link_data*}}
    {"link_ready outputs" to {link_ready*}}
    {"event time inputs" from {evt_valid evt_time*}}
    {"crossing ingest > superlayers" to {u_sl*/hit_valid* u_sl*/hit_data* u_sl*/hit_frontier*}}
    {"crossing superlayers > ingest" to {u_ingest/hit_credit*}}
    {"crossing superlayers > merger" from {u_sl*/seg_valid u_sl*/seg_data*}}
    {"crossing merger > superlayers" to {u_sl*/seg_credit}}
    {"configuration to partitions" to {u_sl*/cfg_* u_ingest/cfg_*}}
    {"status from partitions" from {u_sl*/stat_data* u_ingest/stat_data*}}
}

# Top level floorplan

# Size the die from the chip plan
set plan [chip_plan]
lassign [dict get $plan die] die_width die_height
set core_box [list $core_margin $core_margin \
    [um [expr {$die_width - $core_margin}]] [um [expr {$die_height - $core_margin}]]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
lassign $core_box core_x1 core_y1 core_x2 core_y2

# Place the partitions from the plan
# The south row is R0 and the north row MX, so every superlayer copy has its hit and
# segment pins on the channel between the rows.
foreach {name orient} $macro_orients {
    lassign [dict get $plan $name] x y
    place_fixed [find_macro $name] $x $y $orient
}

# Cut the die's keep-out
keep_out $keepout_box $keepout_layers

# Fence the register file and loader above the ingest partition
proc fence {name box patterns} {
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set count 0
    foreach inst [[block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $region addInst $inst
                incr count
                break
            }
        }
    }
    flow_step "fence $name ([join $box {, }]): $count cells"
}

lassign [dict get $plan u_ingest] ingest_x ingest_y
lassign $outline(willet_ingest) ingest_width ingest_height
lassign [dict get $plan u_sl2] north_x north_y
set register_box [list [um $core_x1] [um [expr {$ingest_y + $ingest_height + [dict get $plan channel]}]] \
    [um [expr {$north_x - 1.08}]] [um $core_y2]]
fence register_file $register_box $register_units

# Fence the merger in the strip along the east edge, beside the channel between the rows
# The fence is kept to 140 um of the strip, so that the merger's own paths stay short. A
# fence of 200 um left the router 120 shorts on M7 over the superlayer copies beside it.
set merger_height 140.0
lassign [dict get $plan u_sl1] - south_y
set channel_y [expr {$south_y + [lindex $outline(willet_sl) 1] + [dict get $plan channel] / 2}]
set merger_box [list [um [expr {$core_x2 - $merger_strip + 1.08}]] [um [expr {$channel_y - $merger_height / 2}]] \
    [um $core_x2] [um [expr {$channel_y + $merger_height / 2}]]]
fence merger $merger_box $merger_units

# Put the pins on their edges
# Links and event time face the ingest partition, the segment outputs leave beside the
# merger next to the channel between the rows, and AXI4-Lite sits over the register file.
pin_region {link_*} left [expr {$ingest_y + 2.0}] [expr {$ingest_y + $ingest_height - 12.0}]
pin_region {evt_*} left [expr {$ingest_y + $ingest_height - 12.0}] [expr {$ingest_y + $ingest_height}]
pin_region {seg_*} right [expr {$channel_y - 35.0}] [expr {$channel_y + 35.0}]
pin_region {s_axi_*} top 2.0 [expr {$north_x - 2.0}]
pin_region {clk axi_clk rst_n axi_rst_n scan_*} top $north_x [expr {$north_x + 30.0}]

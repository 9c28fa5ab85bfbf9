# Superlayer partition floorplan

# Size the die and core
lassign $outline(willet_sl) die_width die_height
set far_margin [expr {[info exists core_margin_far] ? $core_margin_far : $core_margin}]
set core_box [list $core_margin $far_margin \
    [um [expr {$die_width - $far_margin}]] [um [expr {$die_height - $core_margin}]]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
lassign $core_box core_x1 core_y1 core_x2 core_y2

# Find the tables of each lane
set wire_table(0) [find_macro *wire_table0*]
set wire_table(1) [find_macro *wire_table1*]
set xt_table(0) [find_macro *xt_table0*]
set xt_table(1) [find_macro *xt_table1*]
lassign [macro_size $wire_table(0)] table_width wire_height
lassign [macro_size $xt_table(0)] - xt_height

# Stack each lane's tables in the north-west corner
# The wire tables sit on top, nearer the hit pins. Lane 1's column is mirrored so that
# both pin edges face one channel between them, which holds the address, data and output
# flops and the hold buffers. A strip of rows stays free above the columns, so that a pin
# over a column reaches the channel on M2 to M4 instead of running down the column on M5.
# The two tables of a column stand one halo apart, since a wire table's pins flush on the
# x-t table's obstruction break the M4 spacing rule.
set column_top [expr {floor(($core_y2 - $sram_north_strip) / 0.048) * 0.048}]
set wire_y [expr {$column_top - $wire_height}]
set xt_y [expr {floor(($wire_y - $sram_stack_gap - $xt_height) / 0.048) * 0.048}]
set lane1_x $core_x1
set lane0_x [snap_up [expr {$lane1_x + $table_width + $sram_channel}] $site_width]
place_fixed $wire_table(1) $lane1_x $wire_y MY
place_fixed $xt_table(1) $lane1_x $xt_y MY
set box0 [place_fixed $wire_table(0) $lane0_x $wire_y R0]
place_fixed $xt_table(0) $lane0_x $xt_y R0
set sram_east [microns [$box0 xMax]]

# Cut the hole of the die's keep-out
keep_out $keepout_box $keepout_layers
lassign $keepout_box hole_x1 hole_y1 hole_x2 hole_y2

# Put the pins on the north edge
# The hit and configuration pins sit over the SRAM block and its channel, where the lanes
# start. Segment and status pins take the stretch east of them, over the fitter.
set hit_end [expr {$sram_east + 4.0}]
set seg_end [expr {$die_width - 14.0}]
pin_region {hit_*} top 2.0 $hit_end
pin_region {cfg_*} top $hit_end $hole_x1
pin_region {seg_* stat_*} top $hole_x1 $seg_end
pin_region {clk rst_n scan_*} top $seg_end [expr {$die_width - 2.0}]

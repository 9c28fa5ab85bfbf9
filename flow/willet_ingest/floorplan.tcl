# Ingest partition floorplan

# Size the die and core
lassign $outline(willet_ingest) die_width die_height
set core_box [list $core_margin $core_margin \
    [um [expr {$die_width - $core_margin}]] [um [expr {$die_height - $core_margin}]]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Put the links on the west edge and the hits on the east edge
# Each link's bits are kept together, in link order from south to north, so that the eight
# link pipelines stack in rows. The hit ports take the north part of the east edge, which
# faces the channel between the superlayer rows.
set link_step [expr {($die_height - 12.0) / 8}]
for {set link 0} {$link < 8} {incr link} {
    set from [expr {2.0 + $link * $link_step}]
    set bits {}
    for {set bit [expr {32 * $link}]} {$bit < 32 * $link + 32} {incr bit} {
        lappend bits "link_data\[$bit\]"
    }
    lappend bits "link_valid\[$link\]" "link_ready\[$link\]"
    pin_region $bits left $from [expr {$from + $link_step}]
}
pin_region {evt_*} left [expr {$die_height - 10.0}] [expr {$die_height - 2.0}]
pin_region {hit_*} right [expr {$die_height / 2}] [expr {$die_height - 2.0}]
pin_region {cfg_* stat_*} top 2.0 [expr {$die_width * 0.7}]
pin_region {clk rst_n scan_*} top [expr {$die_width * 0.7}] [expr {$die_width - 2.0}]

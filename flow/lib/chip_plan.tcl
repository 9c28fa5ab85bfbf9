# Chip plan

# Snap a length up to a whole number of steps
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# Round to the manufacturing grid
proc um {value} {
    format %.3f $value
}

# Partition outlines, width and height in um
# Set from the routed utilization against the targets; the floorplan guide derives them
# under Partition outlines.
set outline(willet_sl) {133.056 170.64}
set outline(willet_ingest) {53.568 205.2}

# Channels and strips
set plan_grid 0.432
set plan_edge 2.0
set plan_channel 10.0
set plan_merger_strip 18.0
set plan_north_strip 10.0

# Die keep-out of the process and temperature monitor
set keepout_size 30.0
set keepout_share {0.40 0.35}

# Place the partitions
# Every corner lies on a 0.432 um step, which is a whole number of sites and of M4 and M5 tracks.
proc chip_plan {} {
    global outline plan_grid plan_edge plan_channel plan_merger_strip plan_north_strip
    global keepout_size keepout_share
    lassign $outline(willet_sl) sl_width sl_height
    lassign $outline(willet_ingest) ingest_width ingest_height

    set edge [snap_up $plan_edge $plan_grid]
    set column [snap_up [expr {$edge + $ingest_width + $plan_channel}] $plan_grid]
    set east_column [snap_up [expr {$column + $sl_width + $plan_channel}] $plan_grid]
    set north_row [snap_up [expr {$edge + $sl_height + $plan_channel}] $plan_grid]

    set die_width [snap_up [expr {$east_column + $sl_width + $plan_merger_strip}] $plan_grid]
    set die_height [snap_up [expr {$north_row + $sl_height + $plan_north_strip}] $plan_grid]

    dict set plan die [list [um $die_width] [um $die_height]]
    dict set plan u_ingest [list [um $edge] [um $edge] R0]
    dict set plan u_sl0 [list [um $column] [um $edge] R0]
    dict set plan u_sl1 [list [um $east_column] [um $edge] R0]
    dict set plan u_sl2 [list [um $column] [um $north_row] MX]
    dict set plan u_sl3 [list [um $east_column] [um $north_row] MX]
    dict set plan channel [um [expr {$column - $edge - $ingest_width}]]

    # Keep-out at its share of the die, snapped to the manufacturing grid
    lassign $keepout_share x_share y_share
    set keepout_x [expr {$x_share * $die_width}]
    set keepout_y [expr {$y_share * $die_height}]
    dict set plan keepout [list [um $keepout_x] [um $keepout_y] \
        [um [expr {$keepout_x + $keepout_size}]] [um [expr {$keepout_y + $keepout_size}]]]

    # The monitor must fall inside u_sl0, which carries the hole for all four copies.
    set hole_x [expr {$keepout_x - $column}]
    set hole_y [expr {$keepout_y - $edge}]
    if {$hole_x < 0 || $hole_y < 0 ||
        $hole_x + $keepout_size > $sl_width || $hole_y + $keepout_size > $sl_height} {
        error "keep-out ($keepout_x, $keepout_y) is not inside u_sl0"
    }
    dict set plan hole [list [um $hole_x] [um $hole_y] \
        [um [expr {$hole_x + $keepout_size}]] [um [expr {$hole_y + $keepout_size}]]]
    return $plan
}

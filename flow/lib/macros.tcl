# Macros and keep-outs

# Find the one block instance whose name matches
proc find_macro {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        flow_fail "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Place a macro with its lower-left corner at x y and fix it
# place_macro snaps the corner to the tracks, so the bounding box is read back.
proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    flow_step [format "placed %-44s %-3s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orient \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    return $box
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Remove the rows over a box, keeping the row pieces on either side
proc cut_rows_in {box} {
    lassign $box x1 y1 x2 y2
    set x1 [dbu $x1]
    set y1 [dbu $y1]
    set x2 [dbu $x2]
    set y2 [dbu $y2]
    set count 0
    foreach row [[block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $y1 || [$row_box yMin] >= $y2 ||
            [$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set row_y [$row_box yMin]
        set row_x [$row_box xMin]
        set row_end [$row_box xMax]
        odb::dbRow_destroy $row
        set left_sites [expr {($x1 - $row_x) / $step}]
        if {$left_sites > 0} {
            odb::dbRow_create [block] ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $step
        }
        set right_x [expr {$row_x + (($x2 - $row_x + $step - 1) / $step) * $step}]
        set right_sites [expr {($row_end - $right_x) / $step}]
        if {$right_sites > 0} {
            odb::dbRow_create [block] ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $step
        }
        incr count
    }
    return $count
}

# Keep cells and M1 to M4 wiring out of a box
# The rows are cut out one row beyond the box. The grid trims rails that pass close to the
# M1 and M2 obstructions, so a rail right at the edge would leave its row unfed.
proc keep_out {box layers} {
    global row_height
    lassign $box x1 y1 x2 y2
    set core_y [microns [[[block] getCoreArea] yMin]]
    set margin $row_height
    set cut_y1 [expr {$core_y + floor(($y1 - $margin - $core_y) / $row_height) * $row_height}]
    set cut_y2 [expr {$core_y + ceil(($y2 + $margin - $core_y) / $row_height) * $row_height}]
    set rows [cut_rows_in [list $x1 [um $cut_y1] $x2 [um $cut_y2]]]
    odb::dbBlockage_create [block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set tech [[ord::get_db] getTech]
    foreach name $layers {
        set layer [$tech findLayer $name]
        odb::dbObstruction_create [block] $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    }
    flow_step "keep-out ($x1, $y1) to ($x2, $y2): $rows rows cut, obstructions on [join $layers {, }]"
}

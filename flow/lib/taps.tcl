# Well taps

# Tap the rows, then every row piece that the stock insertion passed over
# The stock insertion skips row pieces under 14 um beside a macro, which leaves the cells there
# without a tap, so each row that holds no tap gets one at its west end.
proc insert_taps {master distance halo} {
    lassign $halo halo_x halo_y
    tapcell -distance $distance -tapcell_master $master -endcap_master $master \
        -halo_width_x $halo_x -halo_width_y $halo_y
    tap_bare_rows $master
}

proc tap_bare_rows {master} {
    set tap_master [[ord::get_db] findMaster $master]

    # Index the taps by row
    set tapped [dict create]
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
            continue
        }
        set box [$inst getBBox]
        dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set added 0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set found 0
        if {[dict exists $tapped [$box yMin]]} {
            foreach span [dict get $tapped [$box yMin]] {
                lassign $span tap_x1 tap_x2
                if {$tap_x1 >= [$box xMin] && $tap_x2 <= [$box xMax]} {
                    set found 1
                    break
                }
            }
        }
        if {$found || [$box dx] < [$tap_master getWidth]} {
            continue
        }
        set inst [odb::dbInst_create [block] $tap_master "TAP_SHORT_[$row getName]"]
        $inst setOrient [$row getOrient]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus LOCKED
        incr added
    }
    flow_step "taps: $added more in row pieces that held none"
    return $added
}

# Layout check helpers

set failures 0
set items 0

proc item {name ok text} {
    global failures items
    incr items
    if {$ok} {
        puts [format "check: PASS %-20s %s" $name $text]
    } else {
        puts [format "check: FAIL %-20s %s" $name $text]
        incr failures
    }
}

proc um {value} {
    format %.3f $value
}

proc to_um {units} {
    expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_um {box} {
    list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc covers {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    expr {$ox1 <= $ix1 + 1e-6 && $oy1 <= $iy1 + 1e-6 && $ox2 >= $ix2 - 1e-6 && $oy2 >= $iy2 - 1e-6}
}

# Read the technology, the cells of every flavor, the SRAMs and, at the top, the partitions
# The partitions' LEFs are taken from the layout's own run, two folders above the DEF.
proc read_level_views {platform_dir design_kind def_file} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach master {fakeram7_128x64 fakeram_256x64} {
        read_lef $platform_dir/lef/$master.lef
    }
    if {$design_kind ne "top"} {
        return 1
    }
    foreach partition {willet_sl willet_ingest} {
        set lef [file join [file dirname $def_file] .. .. $partition pnr $partition.lef]
        if {![file exists $lef]} {
            puts "check: FAIL no view of $partition at $lef"
            return 0
        }
        read_lef $lef
    }
    return 1
}

# Cell, tap and macro area over the core less the keep-out, in um2
# Fill cells are left out, and at the top the partitions count as macros.
proc utilization_figures {block core keepout} {
    set cells 0.0
    set taps 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
        }
    }
    lassign $core x1 y1 x2 y2
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    if {[llength $keepout] == 4} {
        lassign $keepout kx1 ky1 kx2 ky2
        set area [expr {$area - ($kx2 - $kx1) * ($ky2 - $ky1)}]
    }
    dict create cells $cells taps $taps macros $macros core $area \
        utilization [expr {($cells + $taps + $macros) / $area}]
}

# Instances over the keep-out
# A superlayer copy may hold the keep-out only where its own hole lies over it.
proc keepout_instances {block keepout hole} {
    set inside {}
    lassign $hole hx1 hy1 hx2 hy2
    foreach inst [$block getInsts] {
        set box [box_um [$inst getBBox]]
        if {![overlaps $box $keepout]} {
            continue
        }
        if {[[$inst getMaster] getName] eq "willet_sl" && [$inst getOrient] eq "R0"} {
            lassign $box x y
            set copy_hole [list [expr {$x + $hx1}] [expr {$y + $hy1}] [expr {$x + $hx2}] [expr {$y + $hy2}]]
            if {[covers $copy_hole $keepout]} {
                continue
            }
        }
        lappend inside [$inst getName]
    }
    return $inside
}

proc pin_side {box die} {
    lassign $box x1 y1 x2 y2
    lassign $die dx1 dy1 dx2 dy2
    if {abs($y2 - $dy2) < 0.001} { return top }
    if {abs($y1 - $dy1) < 0.001} { return bottom }
    if {abs($x1 - $dx1) < 0.001} { return left }
    if {abs($x2 - $dx2) < 0.001} { return right }
    return inside
}

# Ports on the wrong edge, as {matched wrong}
# Ports that no pattern names are skipped.
proc pin_side_faults {block die pin_sides} {
    set wrong {}
    set matched 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set want ""
        foreach {pattern side} $pin_sides {
            if {[string match $pattern $name]} {
                set want $side
                break
            }
        }
        if {$want eq ""} {
            continue
        }
        incr matched
        set sides {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend sides [pin_side [box_um $box] $die]
            }
        }
        if {[llength $sides] == 0 || [lsort -unique $sides] ne $want} {
            lappend wrong "$name ([join [lsort -unique $sides] /] for $want)"
        }
    }
    list $matched $wrong
}

# Spare cells: their area against the fixed budget, and no spare flop
# Spares and their ties are the cells named spare_*; the plan (spare_clusters, a flow setting)
# gives each layer's cluster. A spare flop would lie on no scan chain, so none may be a register.
# The flow adds the spares after routing: a placed layout has none yet, and with placed set
# the plan's area is counted in their stead and returned, for the utilization with spares.
proc spare_items {block budget {placed 0}} {
    global spare_clusters spare_tie_high spare_tie_low
    set area 0.0
    set count 0
    set flops {}
    set per_cluster [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        set master [$inst getMaster]
        incr count
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        if {[$master isSequential]} {
            lappend flops $name
        }
        if {[regexp {^spare_(\d+)_} $name -> cluster]} {
            dict incr per_cluster $cluster
        }
    }
    set planned 0
    set planned_area 0.0
    set short {}
    set db [ord::get_db]
    foreach {cluster cells} $spare_clusters {
        set want 2
        foreach master_name [list $spare_tie_high $spare_tie_low] {
            set master [$db findMaster $master_name]
            set planned_area [expr {$planned_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        }
        foreach {master_name number} $cells {
            incr want $number
            set master [$db findMaster $master_name]
            if {$master eq "NULL" || $master eq ""} {
                lappend short "no cell $master_name"
                continue
            }
            if {[$master isSequential]} {
                lappend flops "$master_name in the plan"
            }
            set planned_area [expr {$planned_area + $number * [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        }
        incr planned $want
        set have [expr {[dict exists $per_cluster $cluster] ? [dict get $per_cluster $cluster] : 0}]
        if {$have != $want} {
            lappend short "cluster $cluster has $have of $want"
        }
    }
    if {$placed && $count == 0} {
        item spare_area [expr {$planned_area <= $budget}] \
            [format "none placed yet (they go in after routing); %d planned in %d clusters, %.2f um2 against a %.1f um2 budget" \
                $planned [expr {[llength $spare_clusters] / 2}] $planned_area $budget]
    } else {
        item spare_area [expr {$count > 0 && $area <= $budget && [llength $short] == 0}] \
            [format "%d spares and ties in %d clusters (%d planned), %.2f um2 against a %.1f um2 budget %s" \
                $count [dict size $per_cluster] $planned $area $budget [lrange $short 0 2]]
    }
    item spare_flops [expr {[llength $flops] == 0}] "[llength $flops] spare registers [lrange $flops 0 2]"
    return [expr {$count == 0 ? $planned_area : 0.0}]
}

# Spare cells
#
# Spares go into a routed layout before fill. Each cluster of spare_clusters (a level's setting: layer, then master and count pairs) goes
# beside that layer's stage 2 side select: at the mean place of the cells that drive the
# layer's residual bits, or of its side and position registers where none does. The spares' inputs are tied
# through one tie-high and one tie-low cell a cluster, their outputs are left open, and
# spares, ties and tie nets are dont_touch, so that no repair sizes, buffers or removes them.
# Spares are named spare_LAYER_INDEX, ties spare_LAYER_tiehi and spare_LAYER_tielo.

# Cells whose place shows where a layer's side select sits
# The window detect reads every residual bit twice, mostly from the single full adders of
# the residual, whose outputs cannot take a long wire. The registers therefore count only
# where no residual driver is found. A cluster between the two put layer 0's detect 10 to
# 16 um from its adders, and one FAx1 then took 162 ps on its residual bit.
proc spare_anchor_cells {layer} {
    global spare_layer_bits spare_layer_positions
    set cells [dict create]
    set first [expr {$spare_layer_bits * $layer}]
    for {set bit $first} {$bit < $first + $spare_layer_bits} {incr bit} {
        set net [[block] findNet "u_fit_path.u_fitter.residual\[$bit\]"]
        if {$net in {"" NULL}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set cells [$iterm getInst] 1
            }
        }
    }
    if {[dict size $cells] > 0} {
        return [dict keys $cells]
    }
    set low [expr {$spare_layer_positions * $layer}]
    set high [expr {$low + $spare_layer_positions - 1}]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[regexp {u_fitter\.r3_sides\\?\[(\d+)\\?\]} $name -> index] && $index == $layer} {
            dict set cells $inst 1
        } elseif {[regexp {u_fitter\.r3_x\\?\[(\d+)\\?\]} $name -> index] && $index >= $low && $index <= $high} {
            dict set cells $inst 1
        }
    }
    dict keys $cells
}

# Tie one spare input net of a cluster through a tie cell
proc spare_tie {layer kind master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master in {"" NULL}} {
        flow_fail "no tie cell $master_name"
    }
    set inst [odb::dbInst_create [block] $master spare_${layer}_tie$kind]
    set net [odb::dbNet_create [block] spare_${layer}_tie${kind}_net]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            [$inst findITerm [$mterm getName]] connect $net
        }
    }
    list $inst $net
}

proc insert_spares {} {
    global spare_clusters spare_tie_high spare_tie_low spare_spacing keepout_box
    set db [ord::get_db]
    set core [[block] getCoreArea]
    set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
    set spares {}
    set area 0.0
    foreach {layer cells} $spare_clusters {
        set anchors [spare_anchor_cells $layer]
        if {[llength $anchors] == 0} {
            flow_fail "no cell drives layer $layer's residual or holds its stage 2 registers"
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $anchors {
            lassign [inst_center $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set center_x [expr {round($sum_x / [llength $anchors])}]
        set center_y [expr {round($sum_y / [llength $anchors])}]
        lassign [spare_tie $layer hi $spare_tie_high] high_inst high_net
        lassign [spare_tie $layer lo $spare_tie_low] low_inst low_net
        set members [list $high_inst $low_inst]
        set index 0
        foreach {master_name count} $cells {
            set master [$db findMaster $master_name]
            if {$master in {"" NULL}} {
                flow_fail "no spare cell $master_name"
            }
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create [block] $master spare_${layer}_$index]
                set tie_low 1
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        [$inst findITerm [$mterm getName]] connect [expr {$tie_low ? $low_net : $high_net}]
                        set tie_low [expr {!$tie_low}]
                    }
                }
                lappend members $inst
                incr index
            }
        }
        # Lay the cluster out in a square of rows around its center, spaced out so that
        # legalization moves the placed cells little
        set widths 0
        foreach inst $members {
            incr widths [[$inst getMaster] getWidth]
        }
        set side [expr {sqrt(double($widths) * $row_height * $spare_spacing)}]
        set rows [expr {max(1, int(ceil($side / $row_height)))}]
        set row_width [expr {double($widths) * $spare_spacing / $rows}]
        set x0 [expr {$center_x - $row_width / 2}]
        set y [expr {$center_y - $rows * $row_height / 2}]
        set x $x0
        set row 0
        foreach inst $members {
            set master [$inst getMaster]
            set place_x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [$master getWidth])}]
            set place_y [expr {min(max(round($y), [$core yMin]), [$core yMax] - $row_height)}]
            $inst setLocation $place_x $place_y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            set x [expr {$x + [$master getWidth] * $spare_spacing}]
            if {$x > $x0 + $row_width} {
                set x $x0
                set y [expr {$y + $row_height}]
            }
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        $high_net setDoNotTouch 1
        $low_net setDoNotTouch 1
        flow_step [format "spares: layer %d, %d cells and 2 ties at (%.1f, %.1f) from %d cells of the layer" \
            $layer [expr {[llength $members] - 2}] [microns $center_x] [microns $center_y] [llength $anchors]]
        lappend spares {*}$members
    }
    global_connect
    flow_step [format "spares: %d cells and ties, %.2f um2" [llength $spares] $area]
    return $spares
}

# Spares and ties of the layout, with their area and the number whose outputs are in use
proc spare_figures {} {
    set count 0
    set used 0
    set area 0.0
    foreach inst [[block] getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        incr count
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match *_tie* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ni {"" NULL}} {
                incr used
            }
        }
    }
    dict create count $count used $used area $area
}

# Add the spares to a routed layout before fill
# Every other cell is locked while the spares are legalized into free sites near their
# places, and only the spares' tie nets are routed, globally and in detail.
proc add_spares_to_routed {reports} {
    global signal_layers
    global_route -start_incremental
    set spares [insert_spares]
    set locked {}
    set new [dict create]
    foreach inst $spares {
        dict set new $inst 1
        lassign [inst_center $inst] x y
        set aim($inst) [list $x $y]
    }
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    flow_step "spares: detailed placement of [llength $spares] cells, [llength $locked] cells locked"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set distance 0.0
    foreach inst $spares {
        lassign [inst_center $inst] x y
        lassign $aim($inst) x0 y0
        set distance [expr {max($distance, [microns [expr {abs($x - $x0) + abs($y - $y0)}]])}]
    }
    flow_step [format "spares: legalized within %.2f um of their places" $distance]
    flow_step "spares: global route of the tie nets"
    global_route -end_incremental
    flow_step "spares: detailed route"
    detailed_route -output_drc $reports/6_spares.drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    set violations [drc_count $reports/6_spares.drc.rpt]
    if {$violations > 0} {
        flow_fail "the router left $violations violations after the spares"
    }
    flow_step "spares: detailed route, 0 violations left"
}

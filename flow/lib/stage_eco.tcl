# Functional ECO on the routed base layout

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/report.tcl
source $flow_lib/route_report.tcl
source $flow_lib/clock_tree.tcl
source $flow_lib/scan.tcl
source $flow_lib/../$flow_level/setup.tcl
source $flow_lib/../$flow_level/clock.tcl
source $flow_lib/../$flow_level/eco.tcl
source $flow_lib/eco_common.tcl

open_eco_base

# Free the sites and start tracking the nets that change
flow_step "remove fillers"
remove_fillers
global_route -start_incremental

# Apply the patch from the resynthesized netlist
set channel [open $::env(FLOW_ECO_PATCH) r]
set records [split [string trim [read $channel]] \n]
close $channel
set db [ord::get_db]
set added {}
set touched [dict create]
set removed 0
foreach record $records {
    set fields [split $record " "]
    set action [lindex $fields 0]
    set name [lindex $fields 1]
    if {$action eq "add"} {
        set master [$db findMaster [lindex $fields 2]]
        if {$master in {"" NULL}} {
            flow_fail "the patch names an unknown cell [lindex $fields 2]"
        }
        lappend added [odb::dbInst_create [block] $master $name]
        continue
    }
    set inst [[block] findInst $name]
    if {$inst in {"" NULL}} {
        flow_fail "the patch names $name, which the layout does not have"
    }
    if {$action eq "remove"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ni {"" NULL}} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        continue
    }
    set iterm [$inst findITerm [lindex $fields 2]]
    if {$iterm in {"" NULL}} {
        flow_fail "$name has no pin [lindex $fields 2]"
    }
    if {$action eq "disconnect"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
    } elseif {$action eq "connect"} {
        set net_name [lindex $fields 3]
        set net [[block] findNet $net_name]
        if {$net in {"" NULL}} {
            set net [odb::dbNet_create [block] $net_name]
        }
        $iterm connect $net
        dict set touched [$net getName] 1
    } else {
        flow_fail "unknown patch record: $record"
    }
}
global_connect
flow_step "patch: [llength $added] cells added, $removed removed, [dict size $touched] nets touched"

# Place each new cell at the mean of the pins it meets, inside the fitter's box
# Cells that meet only new cells take the places found for those, so a few passes settle them.
set room [unit_room $eco_unit_pattern]
lassign [lmap value [dict get $room box] {dbu $value}] box_x1 box_y1 box_x2 box_y2
flow_step [format "ECO room: %.0f um2 free in the fitter's box %s" [dict get $room free] [dict get $room box]]
array set spot {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net in {"" NULL} || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst} {
                    continue
                }
                if {[info exists spot($owner)]} {
                    lassign $spot($owner) x y
                } elseif {[$owner getPlacementStatus] ne "NONE"} {
                    lassign [inst_center $owner] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            set x [expr {min(max($sum_x / $count, $box_x1), $box_x2)}]
            set y [expr {min(max($sum_y / $count, $box_y1), $box_y2)}]
            set spot($inst) [list [expr {round($x)}] [expr {round($y)}]]
        }
    }
}
foreach inst $added {
    if {![info exists spot($inst)]} {
        flow_fail "[$inst getName] meets no placed pin"
    }
    set master [$inst getMaster]
    lassign $spot($inst) x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
# Every other cell is locked for the legalizer and takes its own status back after it.
proc legalize_new_cells {added} {
    set new [dict create]
    foreach inst $added {
        dict set new $inst 1
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    flow_step "detailed placement of [llength $added] cells, [llength $locked] cells locked"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

legalize_new_cells $added
set distance 0.0
foreach inst $added {
    lassign [inst_center $inst] x y
    lassign $spot($inst) x0 y0
    set distance [expr {max($distance, [microns [expr {abs($x - $x0) + abs($y - $y0)}]])}]
}
flow_step [format "new cells legalized within %.2f um of their aims" $distance]
set slvt_pct [format %.1f [expr {100 * [slvt_share]}]]
set rerouted [route_touched $touched 1]

# Size the new cells on failing paths
# Only cells that the patch added are sized, each to the twin of its function, drive or
# threshold flavor that gives its path the most slack. The new cells move again and their
# nets are routed again; the rest of the layout stays as it is.
proc cell_twins {master} {
    global flow_dont_use
    if {![regexp {^(.+?)x[0-9]+[a-z]*_ASAP7_75t_(R|L|SL)$} [$master getName] -> family]} {
        return {}
    }
    set twins {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {![regexp "^${family}x\[0-9\]+\[a-z\]*_ASAP7_75t_(R|L|SL)\$" $name]} {
                continue
            }
            set banned 0
            foreach pattern $flow_dont_use {
                if {[string match $pattern $name]} {
                    set banned 1
                }
            }
            if {!$banned} {
                lappend twins $other
            }
        }
    }
    return $twins
}

set sized [dict create]
for {set round 2} {$round <= 4 && [sta::worst_slack -max] < 0} {incr round} {
    global_route -start_incremental
    set touched [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max 0] {
        set endpoint [get_property $path endpoint]
        foreach point [get_property $path points] {
            set cells [get_cells -quiet -of_objects [get_property $point pin]]
            if {[llength $cells] != 1} {
                continue
            }
            set name [get_full_name $cells]
            set inst [[block] findInst $name]
            if {$inst ni $added} {
                continue
            }
            set best [list [get_property $endpoint slack_max] [$inst getMaster]]
            foreach twin [cell_twins [$inst getMaster]] {
                $inst swapMaster $twin
                set slack [get_property $endpoint slack_max]
                if {$slack > [lindex $best 0] + 0.05} {
                    set best [list $slack $twin]
                }
            }
            $inst swapMaster [lindex $best 1]
            dict set sized $name [[lindex $best 1] getName]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ni {"" NULL} && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
        }
    }
    if {[dict size $touched] == 0} {
        flow_step "no new cell lies on the failing paths"
        break
    }
    flow_step "sizing round $round: [dict size $sized] new cells sized, worst [format %.1f [sta::worst_slack -max]] ps"
    legalize_new_cells $added
    incr rerouted [route_touched $touched $round]
}

# Fill the rows again
set filler_masters {}
foreach tag $vt_tags {
    lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
flow_step "fill"
filler_placement $filler_masters
global_connect
check_placement -verbose

# Save the final layout before extraction, and a netlist without taps and fill
save_stage 6_final
write_verilog -remove_cells [list $tap_master {*}$filler_masters] $flow_out/6_final.v

# Extract and time at both corners
flow_step "extraction"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_out/6_final.spef
}
read_behind_tree

# Report timing, size, the tree and the fitter
report_routed 6_final $hole [list slvt_pct $slvt_pct cells_added [llength $added] cells_removed $removed \
    cells_sized [dict size $sized] nets_rerouted $rerouted]
report_tree 6_final_tree
report_stage2 6_final $stage2_net_pattern $stage2_registers $stage2_required_slack

stage2_change_table
stage_figures $flow_out/reports/6_final.summary

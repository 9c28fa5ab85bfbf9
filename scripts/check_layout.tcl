# Routed layout check

# Usage: CHECK_LEVEL=LEVEL CHECK_DEF=FILE.def [CHECK_DEF_willet_sl=...] [CHECK_DEF_willet_ingest=...] \
#   openroad -exit scripts/check_layout.tcl

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Targets of the specification
set spec_utilization [dict create willet_sl 0.52 willet_ingest 0.54]
set slvt_limit 0.32
set channel_limit 12.0
set spec_keepout_layers {M1 M2 M3 M4}
set superlayer_copies 4

source $root/scripts/layout_common.tcl

source $root/scripts/open_layout.tcl
if {$block eq "NULL" || [$block getName] ne $design} {
    puts "check: FAIL $def_file does not hold $design"
    exit 1
}
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
set started [clock milliseconds]

# Utilization of a partition
# Cells, taps and macros count over the core less the keep-out. Fill cells are not counted.
if {[dict exists $spec_utilization $design]} {
    set target [dict get $spec_utilization $design]
    set keepout [expr {[info exists keepout_box] ? $keepout_box : {}}]
    set use [utilization_figures $block $core $keepout]
    item utilization [expr {[dict get $use utilization] <= $target}] \
        [format "%.1f%% routed against a %.0f%% target (cells %.0f, taps %.0f, macros %.0f um2 over %.0f um2)" \
            [expr {100 * [dict get $use utilization]}] [expr {100 * $target}] \
            [dict get $use cells] [dict get $use taps] [dict get $use macros] [dict get $use core]]
}

# Spare cells of a level that plans them, against the specification's budget
if {[info exists spare_clusters]} {
    spare_items $block 45.0
}

# SLVT share of the level's own cells
# Taps, fill cells and macros are not counted. SLVT cells are the *_ASAP7_75t_SL masters.
proc is_counted_cell {master} {
    expr {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"}
}

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_counted_cell $master]} {
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
item slvt_share [expr {$cells > 0 && $share <= $slvt_limit}] \
    [format "%.1f%% of %d cells (%d SLVT) against %.0f%%" [expr {100 * $share}] $cells $slvt [expr {100 * $slvt_limit}]]

# SLVT share over the chip
# Each partition's cells are read from the COMPONENTS section of its own routed DEF,
# and the superlayer partition counts once for each of its copies.
proc def_cell_counts {file design} {
    if {![file exists $file]} {
        error "no layout at $file"
    }
    set channel [open $file r]
    set cells 0
    set slvt 0
    set inside 0
    set name ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^DESIGN\s+(\S+)} $line -> name]} {
                continue
            }
            if {[string match "COMPONENTS *" $line]} {
                set inside 1
            }
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
            continue
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL" || $master eq ""} {
            close $channel
            error "unknown master $master_name in $file"
        }
        if {[is_counted_cell $master]} {
            incr cells
            if {[string match *_ASAP7_75t_SL $master_name]} {
                incr slvt
            }
        }
    }
    close $channel
    if {$name ne $design || !$inside} {
        error "$file holds no components of $design"
    }
    list $cells $slvt
}

if {$design_kind eq "top"} {
    set total_cells $cells
    set total_slvt $slvt
    set parts [list [format "top %d/%d" $slvt $cells]]
    set counted 1
    foreach partition {willet_ingest willet_sl} copies [list 1 $superlayer_copies] {
        set variable CHECK_DEF_$partition
        set file [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) :
            [file join [file dirname $def_file] .. .. $partition pnr 6_final.def]}]
        puts "check: counting cells of $partition from $file"
        if {[catch {def_cell_counts $file $partition} counts]} {
            item slvt_chip 0 "cannot count $partition: $counts"
            set counted 0
            break
        }
        lassign $counts part_cells part_slvt
        incr total_cells [expr {$copies * $part_cells}]
        incr total_slvt [expr {$copies * $part_slvt}]
        lappend parts [format "%s %s%d/%d" $partition [expr {$copies > 1 ? "$copies x " : ""}] $part_slvt $part_cells]
    }
    if {$counted} {
        set chip_share [expr {double($total_slvt) / $total_cells}]
        item slvt_chip [expr {$chip_share <= $slvt_limit}] \
            [format "%.1f%% of %d cells over the chip against %.0f%% (%s)" \
                [expr {100 * $chip_share}] $total_cells [expr {100 * $slvt_limit}] [join $parts {, }]]
    }
}

# Channels between the partitions
# Two partitions face each other across a channel where their edges overlap and no third one lies between.
if {$design_kind eq "top"} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend partitions [list [$inst getName] [box_um [$inst getBBox]]]
        }
    }
    set channels {}
    foreach first $partitions {
        lassign $first first_name first_box
        lassign $first_box ax1 ay1 ax2 ay2
        foreach second $partitions {
            lassign $second second_name second_box
            lassign $second_box bx1 by1 bx2 by2
            set gap ""
            if {$bx1 >= $ax2 && min($ay2, $by2) > max($ay1, $by1)} {
                set gap [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
            } elseif {$by1 >= $ay2 && min($ax2, $bx2) > max($ax1, $bx1)} {
                set gap [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
            }
            if {$gap eq ""} {
                continue
            }
            set clear 1
            foreach other $partitions {
                if {[lindex $other 0] ni [list $first_name $second_name] && [overlaps [lindex $other 1] $gap]} {
                    set clear 0
                }
            }
            if {$clear} {
                lassign $gap gx1 gy1 gx2 gy2
                set width [expr {($bx1 >= $ax2) ? $gx2 - $gx1 : $gy2 - $gy1}]
                lappend channels [list $width "$first_name-$second_name"]
            }
        }
    }
    set widest 0.0
    set texts {}
    foreach channel [lsort -real -decreasing -index 0 $channels] {
        lassign $channel width pair
        set widest [expr {max($widest, $width)}]
        lappend texts "$pair [um $width]"
    }
    item channels [expr {[llength $channels] > 0 && $widest <= $channel_limit}] \
        "[llength $channels] channels, widest [um $widest] um against $channel_limit um ([join $texts {, }])"
}

# Via boxes on the keep-out layers, placed where the via shape stands
proc via_layer_boxes {via placed layers} {
    set xs {}
    set ys {}
    foreach box [$via getBoxes] {
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set dx [expr {[$placed xMin] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[$placed yMin] - [tcl::mathfunc::min {*}$ys]}]
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layers} {
            continue
        }
        lappend boxes [list [$layer getName] [to_um [expr {[$box xMin] + $dx}]] [to_um [expr {[$box yMin] + $dy}]] \
            [to_um [expr {[$box xMax] + $dx}]] [to_um [expr {[$box yMax] + $dy}]]]
    }
    return $boxes
}

# Keep-out: no instance, and no M1 to M4 wire or via of any net
if {[info exists keepout_box]} {
    set inside [keepout_instances $block $keepout_box [dict get $plan hole]]
    item keepout_cells [expr {[llength $inside] == 0}] \
        "[llength $inside] instances in ([join $keepout_box {, }]) [lrange $inside 0 2]"

    set signal_shapes 0
    set supply_shapes 0
    set offenders {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set found 0
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL" || $via eq ""} {
                            set via [$shape getVia]
                        }
                        foreach box [via_layer_boxes $via $shape $spec_keepout_layers] {
                            if {[overlaps [lrange $box 1 4] $keepout_box]} {
                                incr found
                            }
                        }
                    } else {
                        set layer [$path_shape cget -layer]
                        if {[$layer getName] in $spec_keepout_layers && [overlaps [box_um $shape] $keepout_box]} {
                            incr found
                        }
                    }
                }
            }

            # The path iterator skips RECT patches, so they are decoded one by one.
            # Each is a few nm across and is judged by the point it hangs on.
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
                if {$opcode != $::odb::dbWireDecoder_RECT ||
                    [[$decoder getLayer] getName] ni $spec_keepout_layers} {
                    continue
                }
                lassign [$decoder getPoint] x y
                set point [list [to_um $x] [to_um $y] [to_um $x] [to_um $y]]
                if {[covers $keepout_box $point]} {
                    incr found
                }
            }
            incr signal_shapes $found
        }
        set supply_found 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL" || $via eq ""} {
                        set via [$box getBlockVia]
                    }
                    foreach layer_box [via_layer_boxes $via $box $spec_keepout_layers] {
                        if {[overlaps [lrange $layer_box 1 4] $keepout_box]} {
                            incr supply_found
                        }
                    }
                } else {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] in $spec_keepout_layers && [overlaps [box_um $box] $keepout_box]} {
                        incr supply_found
                    }
                }
            }
        }
        incr supply_shapes $supply_found
        if {$found + $supply_found > 0} {
            lappend offenders [$net getName]
        }
    }
    item keepout_wiring [expr {$signal_shapes + $supply_shapes == 0}] \
        "$signal_shapes signal and $supply_shapes supply shapes on [join $spec_keepout_layers {, }] in the keep-out, [llength $offenders] nets [lrange $offenders 0 2]"
}

# Pin sides
# Every signal port must have a side in the level's settings.
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
lassign [pin_side_faults $block $die $pin_sides] matched wrong
item pin_sides [expr {$matched == $ports && [llength $wrong] == 0}] \
    "$matched of $ports signal pins checked, [llength $wrong] on the wrong side [lrange $wrong 0 3]"

# Verdict
puts [format "check: %s %d passed, %d failed in %.1f s" $level [expr {$items - $failures}] $failures \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
exit [expr {$failures ? 1 : 0}]

# Clock tree procedures

# Take the clock pins of the given macros off their nets, and return {iterm net} pairs
proc detach_clock_pins {masters} {
    set held {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            $iterm disconnect
            lappend held [list $iterm $net]
        }
    }
    flow_step "clock: [llength $held] macro clock pins held off the tree"
    return $held
}

proc is_tree_cell {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name]}
}

# Nets below a root net, through buffers and inverters only, that reach register clock pins
proc register_leaves {root} {
    set leaves {}
    set pending [list $root]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [$iterm isClocked]} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Clock gates behind a clock port, found through the tree's buffers and inverters
proc port_clock_gates {port} {
    set gates {}
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return $gates
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                lappend gates $inst
            } elseif {[is_tree_cell $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $gates
}

# Let small clock gates drive their registers without a tree of their own
# The tree builder gives a gate's output a tree of its own even for a few registers. Where
# the gate was placed away from them, that tree ran to the registers and back, and one
# AXI4-Lite read data register stood two buffers and 120 um of wire behind its gate. Each
# gate behind the port whose tree ends on no more than max_sinks pins takes those pins on
# its own output, and the tree's buffers go. Returns the number of gates changed.
proc drive_gated_sinks_directly {port max_sinks} {
    set changed 0
    foreach gate [port_clock_gates $port] {
        set output [$gate findITerm GCLK]
        set gated [$output getNet]
        if {$gated eq "NULL"} {
            continue
        }
        set buffers {}
        set sinks {}
        set direct 0
        set pending [list $gated]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_tree_cell $inst] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    set below [[$inst findITerm Y] getNet]
                    if {$below ne "NULL"} {
                        lappend pending $below
                    }
                } elseif {$net ne $gated} {
                    lappend sinks $iterm
                } else {
                    incr direct
                }
            }
        }
        if {[llength $buffers] == 0 || [llength $sinks] + $direct > $max_sinks} {
            continue
        }
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $gated
        }
        foreach buffer $buffers {
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        flow_step [format "clock: %s drives its %d pins itself, %d tree buffers taken out" \
            [$gate getName] [expr {[llength $sinks] + $direct}] [llength $buffers]]
        incr changed
    }
    return $changed
}

proc net_driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

# Drive a macro clock pin from a buffer beside the nearest register leaf
# The buffer hangs on the same parent net as that leaf, so the macro is clocked with the
# flops beside it, and its 25 fF clock pin loads no register leaf.
proc attach_to_leaf {iterm root master} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    # Judge the way to the pin by the other macros, since the pin lies inside its own
    set own [[$iterm getInst] getBBox]
    set boxes {}
    foreach box [macro_boxes] {
        if {$box ne [list [$own xMin] [$own yMin] [$own xMax] [$own yMax]]} {
            lappend boxes $box
        }
    }
    set best ""
    set best_distance 0
    foreach net [register_leaves $root] {
        set center [net_driver_center $net]
        if {$center eq ""} {
            continue
        }
        lassign $center net_x net_y
        if {[blocked_by_macro $net_x $net_y $x $y $boxes]} {
            continue
        }
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        flow_fail "no register leaf below [$root getName] for [[$iterm getInst] getName]"
    }
    foreach candidate [$best getITerms] {
        if {[$candidate isOutputSignal]} {
            set leaf [$candidate getInst]
        }
    }
    set parent [[$leaf findITerm A] getNet]

    # Place the buffer at the macro pin, or off the macro's edge by cts_macro_buffer_offset
    # where the level sets it; detailed placement moves it to a free site
    global cts_macro_buffer_offset
    if {[info exists cts_macro_buffer_offset]} {
        if {$x - [$own xMin] < [$own xMax] - $x} {
            set x [expr {[$own xMin] - [dbu $cts_macro_buffer_offset]}]
        } else {
            set x [expr {[$own xMax] + [dbu $cts_macro_buffer_offset]}]
        }
    }
    set name "clock_[string map {. _ / _} [[$iterm getInst] getName]]"
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    flow_step [format "clock: %s on %s, beside %s under %s" \
        [[$iterm getInst] getName] $name [$leaf getName] [$parent getName]]
}

# Every pin of the clock network: tree cells, gates and sinks
proc clock_network_pins {port} {
    set pins {}
    set pending [list [[[block] findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[is_tree_cell $inst] || [string match ICG* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $pins
}

# Ports that the clocks come in on
proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend ports [get_full_name $source]
        }
    }
    lsort -unique $ports
}

# Worst slew over the clock networks, with its pin
proc clock_slew_worst {ports} {
    set worst 0.0
    set worst_pin ""
    set count 0
    set names {}
    foreach port $ports {
        lappend names {*}[clock_network_pins $port]
    }
    foreach name [lsort -unique $names] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF"} {
            continue
        }
        incr count
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    list $worst $worst_pin $count
}

# Insertion delay, skew and slew of the tree
proc report_tree {stage} {
    global flow_out
    set dir $flow_out/reports
    file mkdir $dir
    report_cts -out_file $dir/$stage.cts.rpt
    report_clock_skew > $dir/$stage.skew.rpt
    report_clock_latency > $dir/$stage.latency.rpt
    lassign [clock_slew_worst [clock_ports]] slew pin count
    set summary [open $dir/$stage.summary w]
    puts $summary [format "clock_pin_slew_worst_ps %.1f" $slew]
    puts $summary "clock_pin_slew_worst_pin $pin"
    puts $summary "clock_network_pins $count"
    close $summary
    flow_step [format "clock: worst slew %.1f ps at %s over %d pins" $slew $pin $count]
}

# Read the constraints again behind the built tree
# The port budgets take the register nearest the mean clock arrival as their reference, so
# this is called once the stage's wires are estimated or extracted; a register chosen on
# bare wires need not stay near the mean once they are in. The design is timed once
# before, so that the fast libraries' own warnings on their XOR cells come out there and
# are not taken for faults of the constraints.
proc read_behind_tree {} {
    set_propagated_clock [all_clocks]
    sta::worst_slack -max
    set ::clock_tree_built 1
    read_checked_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Macro outlines, as {x1 y1 x2 y2} in database units
proc macro_boxes {} {
    set boxes {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc segment_hits {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$y1 == $y2} {
            if {$y1 > $by1 && $y1 < $by2 && max($x1, $x2) > $bx1 && min($x1, $x2) < $bx2} {
                return 1
            }
        } elseif {$x1 > $bx1 && $x1 < $bx2 && max($y1, $y2) > $by1 && min($y1, $y2) < $by2} {
            return 1
        }
    }
    return 0
}

# True when both L-shaped ways between two points run through a macro
proc blocked_by_macro {x1 y1 x2 y2 boxes} {
    set first [expr {[segment_hits $x1 $y1 $x2 $y1 $boxes] || [segment_hits $x2 $y1 $x2 $y2 $boxes]}]
    set second [expr {[segment_hits $x1 $y1 $x1 $y2 $boxes] || [segment_hits $x1 $y2 $x2 $y2 $boxes]}]
    expr {$first && $second}
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Move clock sinks that a macro separates from their driver to a leaf on their own side
# The tree builder groups sinks by distance, so a leaf east of an SRAM column can feed
# gates in the channel behind it, and that net is then routed round the whole column.
proc rehang_blocked_sinks {port} {
    set boxes [macro_boxes]
    set leaves {}
    set pending [list [[[block] findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[is_tree_cell [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        if {$driver ne "" && $sinks > 0} {
            lappend leaves [list $net {*}[pin_point $driver]]
        }
    }

    set moved 0
    foreach leaf $leaves {
        lassign $leaf net net_x net_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [is_tree_cell [$iterm getInst]]} {
                continue
            }
            lassign [pin_point $iterm] x y
            if {![blocked_by_macro $net_x $net_y $x $y $boxes]} {
                continue
            }
            set best ""
            set best_distance 0
            foreach other $leaves {
                lassign $other other_net other_x other_y
                if {$other_net eq $net || [blocked_by_macro $other_x $other_y $x $y $boxes]} {
                    continue
                }
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $other_net
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                flow_step "clock: no clear leaf for [[$iterm getInst] getName]"
                continue
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
            flow_step [format "clock: %s moved from %s to %s, %.1f um away" \
                [[$iterm getInst] getName] [$net getName] [$best getName] [microns $best_distance]]
        }
    }
    flow_step "clock: $moved sinks moved to a leaf on their side of the macros"
    return $moved
}

# Worst slew over the input pins on a net
proc net_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Tell whether a net drives a buffer or inverter of the tree, so that it is a trunk
proc drives_tree_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

# Split the loads of a tree buffer in two halves along their longer spread
proc split_tree_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_point $iterm] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set halves [split_loads $loads [expr {([llength $loads] + 1) / 2}]]
    set moved [lindex $halves 1]
    set name "[$inst getName]_split[incr ::clock_splits]"
    set twin [odb::dbInst_create [block] [$inst getMaster] $name]
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    set xs [lmap item $moved {lindex $item 1}]
    set ys [lmap item $moved {lindex $item 2}]
    $twin setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
        [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $net
    foreach item $moved {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# Strengthen the tree buffers and clock gates whose loads see more slew than the aim
# The tree builder aims its slew at register pins, and clusters the clock gates of the
# fitter on leaves of their own, whose pins it leaves up to 25 ps over the aim. Each such
# buffer takes the next cell of the ladder, from the weakest to the strongest (the strongest
# tree cell where none is given), and one that has the strongest already is split in two,
# unless splitting is off: the twin hangs on the same input net, and at the top such twins
# piled up to 25 buffer inputs on one parent net. With trunks at 0 only the leaves are
# touched. A clock gate whose registers are over the aim takes the next drive strength,
# up to x5.
proc strengthen_clock_leaves {aim buffers {trunks 1} {ladder {}} {split 1}} {
    if {[llength $ladder] == 0} {
        set ladder [list [lindex $buffers 0]]
    }
    for {set round 1} {$round <= 2 + [llength $ladder]} {incr round} {
        estimate_parasitics -placement
        set sized 0
        set split_count 0
        foreach inst [[block] getInsts] {
            if {[regexp {^ICGx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavor]} {
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL" && $size < 5 && [net_sink_slew $output] > $aim} {
                    $inst swapMaster [[ord::get_db] findMaster ICGx[expr {$size + 1}]_ASAP7_75t_$flavor]
                    incr sized
                }
                continue
            }
            if {![is_tree_cell $inst] || [$inst findITerm Y] eq "NULL"} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK" && ![string match clk* [$output getName]]} {
                continue
            }
            if {(!$trunks && [drives_tree_cell $output]) || [net_sink_slew $output] <= $aim} {
                continue
            }
            set step [lsearch -exact $ladder [[$inst getMaster] getName]]
            if {$step < [llength $ladder] - 1} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
                incr sized
            } elseif {$split && [llength [$output getITerms]] > 2} {
                split_tree_buffer $inst
                incr split_count
            }
        }
        flow_step "clock: round $round, $sized tree buffers sized up and $split_count split for slew over $aim ps"
        if {$sized + $split_count == 0} {
            break
        }
    }
}

# Mean late arrival at the register clock pins of a clock
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        flow_fail "no register of $clock has a clock arrival"
    }
    expr {$total / $count}
}

# Delay a clock's tree at its port until its registers meet those of another clock
# The tree builder balances each clock alone. The AXI4-Lite clock is timed together with
# the core clock, whose tree at the top waits for the partitions' insertion delay, so the
# AXI4-Lite registers came out a few hundred ps early and hold repair filled the paths
# between the two with delay cells. A chain of tree buffers at the port closes the gap.
proc balance_clock_root {follower leader master {tolerance 12.0}} {
    set port [[block] findBTerm [get_full_name [get_property [get_clocks $follower] sources]]]
    set port_net [$port getNet]
    lassign [$port getFirstPinLocation] - x y
    set cell [[ord::get_db] findMaster $master]
    for {set added 0} {$added < 40} {incr added} {
        estimate_parasitics -placement
        set gap [expr {[mean_register_arrival $leader] - [mean_register_arrival $follower]}]
        if {$gap < $tolerance} {
            break
        }
        set name "clock_delay_${follower}_$added"
        set buffer [odb::dbInst_create [block] $cell $name]
        set net [odb::dbNet_create [block] ${name}_net]
        $net setSigType CLOCK
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    flow_step [format "clock: %d buffers ahead of %s's tree, %.1f ps from %s's registers" \
        $added $follower $gap $leader]
}

# Delay each partition's clock pin until its registers meet the top's
# The tree builder waits at a partition pin for the latest register behind it, which its
# timing view gives, so the top's registers came out about 60 ps after the partitions' mean
# and the port budgets, which count from each level's mean, no longer met. Each pin gets a
# chain of tree buffers until the pin's arrival plus the partition's own mean latency meets
# the mean of the top's registers of the same clock.
#
# A partition whose own tree scales from the slow to the fast corner unlike the top's (the
# ingest partition's RVT tree) meets the top at the slow corner and falls behind at the fast
# one, so extra gives such masters a number of buffers more ahead of the pin, which trades
# the two corners' gaps evenly.
proc balance_block_clocks {masters view_dir clock master {tolerance 12.0} {extra {}}} {
    set cell [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set target [mean_register_arrival $clock]
    foreach inst [[block] getInsts] {
        set block_master [[$inst getMaster] getName]
        if {$block_master ni $masters} {
            continue
        }
        set folder pnr
        if {[info exists ::partition_views] && [dict exists $::partition_views $block_master]} {
            set folder [dict get $::partition_views $block_master]
        }
        set file [file join $view_dir $block_master {*}[file split $folder] ${block_master}_slow.latency]
        if {![file exists $file]} {
            flow_fail "no clock latency of $block_master at $file"
        }
        set channel [open $file r]
        set inside [string trim [read $channel]]
        close $channel
        set pin [$inst findITerm clk]
        lassign [pin_point $pin] x y
        for {set added 0} {$added < 20} {incr added} {
            estimate_parasitics -placement
            set arrival [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
            set gap [expr {$target - $arrival - $inside}]
            if {$gap < $tolerance} {
                break
            }
            set name "clock_delay_[$inst getName]_$added"
            set buffer [odb::dbInst_create [block] $cell $name]
            set net [odb::dbNet_create [block] ${name}_net]
            $net setSigType CLOCK
            set feed [$pin getNet]
            $pin disconnect
            $pin connect $net
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        set more [expr {[dict exists $extra $block_master] ? [dict get $extra $block_master] : 0}]
        for {set index 0} {$index < $more} {incr index} {
            set name "clock_delay_[$inst getName]_$added"
            set buffer [odb::dbInst_create [block] $cell $name]
            set net [odb::dbNet_create [block] ${name}_net]
            $net setSigType CLOCK
            set feed [$pin getNet]
            $pin disconnect
            $pin connect $net
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr added
        }
        flow_step [format "clock: %d buffers ahead of %s/clk (%d of them for the fast corner), %.1f ps from the top's registers before those" \
            $added [$inst getName] $more $gap]
    }
}

# Clock nets of the tree: nets driven by a tree cell or a clock gate, and the ports' nets
proc clock_tree_nets {} {
    set nets {}
    foreach port [clock_ports] {
        set pending [list [[[block] findBTerm $port] getNet]]
        set seen [dict create]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_tree_cell $inst] || [string match ICG* [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return $nets
}

# Where a net's driver sits: an output pin's cell, or the port
proc net_source_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_point $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    return {}
}

# Tell whether a cell may stand at a point: off the macros and, unless fences are allowed,
# outside the fences
proc clear_for_tree_cell {x y boxes margin {fences 0}} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
            return 0
        }
    }
    foreach region [[block] getRegions] {
        foreach box [$region getBoundaries] {
            if {!$fences && $x > [$box xMin] - $margin && $x < [$box xMax] + $margin \
                && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
                return 0
            }
        }
    }
    set core [[block] getCoreArea]
    expr {$x > [$core xMin] + $margin && $x < [$core xMax] - $margin \
        && $y > [$core yMin] + $margin && $y < [$core yMax] - $margin}
}

# A point along an L-shaped way from one point to another, at a share of its length
proc l_way_point {x1 y1 x2 y2 share horizontal_first} {
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    set go [expr {$share * (abs($dx) + abs($dy))}]
    if {$horizontal_first} {
        if {$go <= abs($dx)} {
            return [list [expr {round($x1 + ($dx < 0 ? -$go : $go))}] $y1]
        }
        set rest [expr {$go - abs($dx)}]
        return [list $x2 [expr {round($y1 + ($dy < 0 ? -$rest : $rest))}]]
    }
    if {$go <= abs($dy)} {
        return [list $x1 [expr {round($y1 + ($dy < 0 ? -$go : $go))}]]
    }
    set rest [expr {$go - abs($dy)}]
    list [expr {round($x1 + ($dx < 0 ? -$rest : $rest))}] $y2
}

# Repeat the long wires of the clock tree
# The tree builder balanced the top's trees with levels that run along the channel and down
# from the clock ports, and left nets of one to three loads over 150 um long, whose wire alone
# took their far pins to 80 to 120 ps once routed. Each sink that lies farther than the
# distance from its net's driver, with the far sinks near it, gets a repeater halfway along an
# L-shaped way to them, at the first clear place off the macros, outside the fences where it can
# be and else in the fence that it joins; passes repeat until
# no net is that long. A repeater's own delay is about what the halved wire saves, so the
# branch keeps its latency to within a few ps, and the balancing steps that follow even out
# the rest.
proc repeat_long_clock_nets {distance master} {
    set cell [[ord::get_db] findMaster $master]
    set boxes [macro_boxes]
    set reach [dbu $distance]
    set margin [dbu 0.5]
    set added 0
    for {set pass 1} {$pass <= 4} {incr pass} {
        set in_pass 0
        foreach net [clock_tree_nets] {
            set source [net_source_point $net]
            if {[llength $source] == 0} {
                continue
            }
            lassign $source sx sy
            set far {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                lassign [pin_point $iterm] x y
                set length [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$length > $reach} {
                    lappend far [list $iterm $x $y $length]
                }
            }
            while {[llength $far] > 0} {
                # The farthest sink and the far sinks within a quarter of the distance of it
                set far [lsort -real -decreasing -index 3 $far]
                lassign [lindex $far 0] - fx fy
                set group {}
                set rest {}
                foreach item $far {
                    lassign $item - x y
                    if {abs($x - $fx) + abs($y - $fy) <= $reach / 4} {
                        lappend group $item
                    } else {
                        lappend rest $item
                    }
                }
                set far $rest
                set cx [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
                set cy [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
                # Look along the L-shaped way first, then up to 30 um to either side of it,
                # since the way can run over a partition or a fence for its whole length
                set place {}
                foreach fences {0 1} {
                    foreach side {0 -5 5 -10 10 -15 15 -20 20 -25 25 -30 30} {
                        foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7} {
                            foreach horizontal_first {1 0} {
                                lassign [l_way_point $sx $sy $cx $cy $share $horizontal_first] x y
                                set x [expr {$x + [dbu $side]}]
                                if {[clear_for_tree_cell $x $y $boxes $margin $fences]} {
                                    set place [list $x $y]
                                    break
                                }
                            }
                            if {[llength $place] > 0} {
                                break
                            }
                        }
                        if {[llength $place] > 0} {
                            break
                        }
                    }
                    if {[llength $place] > 0} {
                        break
                    }
                }
                if {[llength $place] == 0} {
                    flow_step [format "clock: no clear place to repeat %s towards %.1f, %.1f" \
                        [$net getName] [microns $cx] [microns $cy]]
                    continue
                }
                set name "clock_repeater_[incr ::clock_repeaters]"
                set repeater [odb::dbInst_create [block] $cell $name]
                set output [odb::dbNet_create [block] ${name}_net]
                $output setSigType CLOCK
                $repeater setLocation {*}$place
                $repeater setPlacementStatus PLACED
                join_fence_at $repeater {*}$place
                [$repeater findITerm A] connect $net
                [$repeater findITerm Y] connect $output
                foreach item $group {
                    set iterm [lindex $item 0]
                    $iterm disconnect
                    $iterm connect $output
                }
                incr in_pass
            }
        }
        incr added $in_pass
        flow_step "clock: pass $pass, $in_pass repeaters on clock nets over $distance um"
        if {$in_pass == 0} {
            break
        }
    }
    return $added
}

# Put a new tree cell in the fence that holds its place, so legalizing keeps it there
proc join_fence_at {inst x y} {
    foreach region [[block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
                return
            }
        }
    }
}

# Give every trunk buffer of the tree at least a given cell of the ladder
# Routed trunk nets of one to three loads read 15 to 30 ps more slew than the placement
# estimate that the strengthening judges by, so the trunks, few against the leaves, are
# sized up to the floor whatever their estimate.
proc size_clock_trunks {floor ladder} {
    set rank [lsearch -exact $ladder $floor]
    if {$rank < 0} {
        flow_fail "the trunk cell $floor is not on the ladder $ladder"
    }
    set cell [[ord::get_db] findMaster $floor]
    set sized 0
    foreach net [clock_tree_nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![is_tree_cell $inst] || ![drives_tree_cell $net]} {
                continue
            }
            if {[lsearch -exact $ladder [[$inst getMaster] getName]] < $rank} {
                $inst swapMaster $cell
                incr sized
            }
        }
    }
    flow_step "clock: $sized trunk buffers sized up to $floor"
}

# Keep the trunk buffers and the drivers of clock gates as they are, or free them again
# The routed tree's rounds size tree cells for skew alone, and read slew at register pins
# only: at the top they took a BUFx16f that drives ten ICGx5 gates down to BUFx4, whose gate
# pins then read 90 ps. Held cells keep the sizes that the slew needs; the builder's leaves
# at the registers stay free for those rounds.
proc keep_clock_trunks {on} {
    set count 0
    foreach net [clock_tree_nets] {
        set gates 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gates 1
                break
            }
        }
        if {!$gates && ![drives_tree_cell $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
                [$iterm getInst] setDoNotTouch $on
                incr count
            }
        }
    }
    flow_step [format "clock: %d trunk buffers and gate drivers %s" $count [expr {$on ? "held" : "freed"}]]
}

# Delay the top's own registers behind late partitions
# The tree builder aims the top's registers at the partitions' latest insertion, and the
# partitions' pins are then delayed until their mean register latency meets the top's mean.
# A partition whose pin the tree reaches late cannot be pulled back that way: on the
# repaired superlayer's views, with leaves of at most 40 sinks, the far superlayers and the
# ingest stood 23 to 33 ps after the top's registers. Each round puts one buffer of the
# leaf driver's own cell in front of every register leaf, which keeps the leaves' slew and
# delays every register behind them, until no partition is later than the tolerance.
proc delay_register_leaves {masters view_dir clock {tolerance 12.0}} {
    set root [[[block] findBTerm $clock] getNet]
    set rounds 0
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        set total 0.0
        set count 0
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
                set total [expr {$total + $arrival}]
                incr count
            }
        }
        set target [expr {$total / $count}]

        # Find the latest partition against the top's registers
        set latest -1e9
        foreach inst [[block] getInsts] {
            set block_master [[$inst getMaster] getName]
            if {$block_master ni $masters} {
                continue
            }
            set folder pnr
            if {[info exists ::partition_views] && [dict exists $::partition_views $block_master]} {
                set folder [dict get $::partition_views $block_master]
            }
            set file [file join $view_dir $block_master {*}[file split $folder] ${block_master}_slow.latency]
            set channel [open $file r]
            set inside [string trim [read $channel]]
            close $channel
            set arrival [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
            set latest [expr {max($latest, $arrival + $inside - $target)}]
        }
        if {$latest < $tolerance} {
            break
        }

        # Put a twin of each leaf driver in front of its registers
        set leaves 0
        foreach net [register_leaves $root] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
                continue
            }
            set leaf [$driver getInst]
            set name "clock_leaf_delay_${round}_$leaves"
            set buffer [odb::dbInst_create [block] [$leaf getMaster] $name]
            set delayed [odb::dbNet_create [block] ${name}_net]
            $delayed setSigType CLOCK
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                    $iterm disconnect
                    $iterm connect $delayed
                }
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $delayed
            lassign [$leaf getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr leaves
        }
        flow_step [format "clock: the latest partition %.1f ps after the top's registers; %d register leaves delayed" \
            $latest $leaves]
        incr rounds
    }
    return $rounds
}

# Move repeaters that legalizing took off their way
# A repeater stands halfway along the way from its net's driver to its own loads. Where
# legalizing moved one so far that its input net runs past the distance, it is placed again
# halfway between that driver and the mean place of its loads, at the first clear place on
# the way, as repeat_long_clock_nets places new ones. Returns the number moved.
proc recenter_clock_repeaters {distance} {
    set boxes [macro_boxes]
    set reach [dbu $distance]
    set margin [dbu 0.5]
    set moved 0
    foreach inst [[block] getInsts] {
        if {![string match clock_repeater_* [$inst getName]]} {
            continue
        }
        set input [$inst findITerm A]
        set net [$input getNet]
        if {$net eq "NULL"} {
            continue
        }
        set source [net_source_point $net]
        if {[llength $source] == 0} {
            continue
        }
        lassign $source sx sy
        lassign [pin_point $input] ix iy
        if {abs($ix - $sx) + abs($iy - $sy) <= $reach} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [pin_point $iterm] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set place {}
        foreach fences {0 1} {
            foreach side {0 -5 5 -10 10 -15 15 -20 20 -25 25 -30 30} {
                foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65} {
                    foreach horizontal_first {1 0} {
                        lassign [l_way_point $sx $sy $cx $cy $share $horizontal_first] x y
                        set x [expr {$x + [dbu $side]}]
                        if {[clear_for_tree_cell $x $y $boxes [dbu 3.0] $fences]
                            && (!$fences || [inside_fence $x $y [dbu 2.0]])} {
                            set place [list $x $y]
                            break
                        }
                    }
                    if {[llength $place] > 0} break
                }
                if {[llength $place] > 0} break
            }
            if {[llength $place] > 0} break
        }
        if {[llength $place] == 0} {
            flow_step [format "clock: no clear place to move %s" [$inst getName]]
            continue
        }
        flow_step [format "clock: %s moved from %.1f, %.1f to %.1f, %.1f, halfway from its driver to its loads" \
            [$inst getName] [microns $ix] [microns $iy] [microns [lindex $place 0]] [microns [lindex $place 1]]]
        set region [$inst getRegion]
        if {$region ne "NULL"} {
            $region removeInst $inst
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        join_fence_at $inst {*}$place
        incr moved
    }
    return $moved
}

# Tell whether a point lies inside a fence by at least a margin, so that a cell placed there
# joins the fence and legalizing keeps it in
proc inside_fence {x y margin} {
    foreach region [[block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x > [$box xMin] + $margin && $x < [$box xMax] - $margin
                && $y > [$box yMin] + $margin && $y < [$box yMax] - $margin} {
                return 1
            }
        }
    }
    return 0
}

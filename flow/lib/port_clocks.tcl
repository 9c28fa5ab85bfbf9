# Port registers clocked late
#
# The port budgets count from the mean register clock, and a register next to a port that
# the tree clocks well after that mean eats the port's share. At the top the merger's output
# registers sat behind light leaves (a BUFx4 or BUFx8 with one or two loads) at the end of
# long branches, 40 to 50 ps after the mean. After the tree is built, a light buffer on the
# clock path of a port register later than the aim is taken out, its loads moved onto the
# net that fed it, as long as that net's driver is a tree buffer of the strongest cell of
# the ladder. Returns the number of buffers taken out.

proc port_register_clock_pins {clock} {
    set skip [get_ports -quiet {clk axi_clk scan_en rst_n axi_rst_n}]
    set inputs [delete_from_list [all_inputs] $skip]
    set outputs [all_outputs]
    set pins {}
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[get_property $pin direction] eq "input"} {
            lappend pins $pin
        }
    }
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin ne ""} {
            lappend pins $clock_pin
        }
    }
    set found {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[lsearch -exact $found $name] < 0 && [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
            lappend found $name
        }
    }
    return $found
}

proc mid_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
        return ""
    }
    expr {($late + $early) / 2.0}
}

# Mean clock arrival at the level's own registers, partitions left out
proc register_clock_mean {clock} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            continue
        }
        set mid [mid_arrival $pin]
        if {$mid ne ""} {
            lappend arrivals $mid
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc pull_port_registers {clock aim strongest} {
    set taken 0
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        set mean [register_clock_mean $clock]
        set in_round 0
        foreach name [port_register_clock_pins $clock] {
            set pin [get_pins $name]
            set mid [mid_arrival $pin]
            if {$mid eq "" || $mid - $mean <= $aim} {
                continue
            }
            # The first light buffer above the register, past any clock gate
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
            for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    break
                }
                set buffer [$driver getInst]
                set master [[$buffer getMaster] getName]
                set input [$buffer findITerm A]
                if {[string match ICG* $master]} {
                    set net [[$buffer findITerm CLK] getNet]
                    continue
                }
                if {$input eq "NULL" || ![string match BUF* $master]} {
                    break
                }
                set feed [$input getNet]
                set feeder [$feed getFirstOutput]
                set loads [expr {[llength [$net getITerms]] - 1}]
                if {$loads <= 2 && $feeder ne "NULL" && [[[$feeder getInst] getMaster] getName] eq $strongest
                        && $master ne $strongest} {
                    foreach iterm [$net getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm disconnect
                            $iterm connect $feed
                        }
                    }
                    flow_step [format "clock: %s is %.1f ps after the mean; %s (%s, %d loads) taken out" \
                        $name [expr {$mid - $mean}] [$buffer getName] $master $loads]
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $net
                    incr in_round
                    break
                }
                set net $feed
            }
        }
        incr taken $in_round
        if {$in_round == 0} {
            break
        }
    }
    return $taken
}

# Port registers clocked early
# A register next to an input port that the tree clocks well before the mean loses the same
# share of the port's budget on the other side: the merger's seg_ready registers stood 47 ps
# early at the slow corner and missed setup by 21 ps. Each clock net that feeds such
# registers gets one buffer at their mean place, which takes them over. Returns the number
# of buffers added.
proc push_port_registers {clock aim master} {
    set added 0
    for {set round 1} {$round <= 1} {incr round} {
        estimate_parasitics -placement
        set mean [register_clock_mean $clock]

        # Group the early registers by the clock net that feeds them
        set early [dict create]
        foreach name [port_register_clock_pins $clock] {
            set pin [get_pins $name]
            set mid [mid_arrival $pin]
            if {$mid eq "" || $mean - $mid <= $aim} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            dict lappend early [[$iterm getNet] getName] $iterm
        }
        if {[dict size $early] == 0} {
            break
        }

        # Hang each group on a buffer of its own
        set cell [[ord::get_db] findMaster $master]
        dict for {net_name iterms} $early {
            set feed [[block] findNet $net_name]
            set xs {}
            set ys {}
            foreach iterm $iterms {
                lassign [$iterm getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
            set name "clock_port_delay_$added"
            set buffer [odb::dbInst_create [block] $cell $name]
            set net [odb::dbNet_create [block] ${name}_net]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
            $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $buffer setPlacementStatus PLACED
            flow_step [format "clock: %d port registers on %s before the mean by more than %.0f ps hung on %s" \
                [llength $iterms] $net_name $aim $name]
            incr added
        }
    }
    return $added
}

# Port registers behind the leaf delays
# Where partitions are late, every register leaf gets a twin of its driver in front of it
# (clock tree library, registers behind late partitions). The merger's output registers,
# behind clock gates at the tree's far end, then stood 45 to 50 ps after the mean at the
# slow corner (run repair-1), over the 41.7 ps that sign-off allows. A port register later
# than the aim, by the placement estimate, is taken back past its leaf's delay buffer: the
# pin on the delayed net that leads to it, the register's own or its clock gate's, moves
# onto the net ahead of that buffer, and a delay buffer left without loads goes.
# A port register, or its clock gate, whose own clock net is driven by a buffer moves ahead
# of that buffer as well, if the estimate of the buffer's delay leaves it no more than the
# aim before the mean and the pin lies within 30 um of the net that it joins: on run
# repair-3's superlayer views the merger's seg_ready credit register to the fourth copy
# stood 55.8 ps after the mean behind a leaf of 29 sinks, and the AXI4-Lite read data
# registers behind their clock gates up to 101.4 ps after the AXI4-Lite mean, over the 83.3
# ps that sign-off allows at its period. Returns the number of pins moved.
proc pull_port_registers_past_delays {clock aim} {
    set moved 0
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        set mean [register_clock_mean $clock]
        set in_round 0
        foreach name [port_register_clock_pins $clock] {
            set pin [get_pins $name]
            set mid [mid_arrival $pin]
            if {$mid eq "" || $mid - $mean <= $aim} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            set gates 0
            for {set step 0} {$step < 4} {incr step} {
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    break
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    break
                }
                set buffer [$driver getInst]
                set master [[$buffer getMaster] getName]
                if {[string match clock_leaf_delay_* [$buffer getName]]
                    || ($step == $gates && [string match BUF* $master]
                        && $mid - $mean - [buffer_delay_estimate $buffer] > -$aim
                        && [feed_reach $buffer $iterm] <= [dbu 30.0])} {
                    set feed [[$buffer findITerm A] getNet]
                    $iterm disconnect
                    $iterm connect $feed
                    flow_step [format "clock: %s is %.1f ps after the mean; %s moved ahead of %s" \
                        $name [expr {$mid - $mean}] [[$iterm getInst] getName] [$buffer getName]]
                    if {[llength [$net getITerms]] <= 1} {
                        odb::dbInst_destroy $buffer
                        odb::dbNet_destroy $net
                    }
                    incr in_round
                    break
                }
                if {[string match ICG* $master]} {
                    set iterm [$buffer findITerm CLK]
                    incr gates
                } elseif {[string match BUF* $master]} {
                    set iterm [$buffer findITerm A]
                } else {
                    break
                }
            }
        }
        incr moved $in_round
        if {$in_round == 0} {
            break
        }
    }
    return $moved
}

# Delay of a clock buffer from its input to its output, by the placement estimate
proc buffer_delay_estimate {buffer} {
    set name [$buffer getName]
    set a [mid_arrival [get_pins $name/A]]
    set y [mid_arrival [get_pins $name/Y]]
    if {$a eq "" || $y eq ""} {
        return 1e9
    }
    expr {$y - $a}
}

# Distance from the driver of a buffer's input net to a pin that would move onto that net
proc feed_reach {buffer iterm} {
    set feed [[$buffer findITerm A] getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} {
        return 1e12
    }
    lassign [pin_point $driver] dx dy
    lassign [pin_point $iterm] x y
    expr {abs($x - $dx) + abs($y - $dy)}
}

# Port registers behind a detour of the tree
# The tree builder may group a clock gate with sinks far from it: on the superlayer views of
# run repair-6 the AXI4-Lite read data gate, 61 um north of its branch, hung on a leaf 77 um
# further north beside the clock port, behind three repeaters up and one back down, and its
# six registers stood 89.6 ps after the AXI4-Lite mean at the slow corner in sign-off, over
# the 83.3 ps allowed; the branch's own repeater passed 10 um from the gate. For each port
# register later than the mean by more than the aim, the sink on its path (its clock gate's
# clock pin where it has one, else its own) is hung on the upstream tree net whose driver
# lies within a reach of it and that clocks the register nearest the mean, within the aim
# on either side, by the placement estimate. Returns the number of sinks hung again.
proc rehang_detoured_port_sinks {clock aim reach} {
    set moved 0
    set done {}
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        set mean [register_clock_mean $clock]
        set in_round 0
        foreach name [port_register_clock_pins $clock] {
            set pin [get_pins $name]
            set mid [mid_arrival $pin]
            if {$mid eq "" || $mid - $mean <= $aim} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            # The sink: the clock gate's clock pin above the register, or the register's
            set sink [$inst findITerm [get_property $pin lib_pin_name]]
            set driver [[$sink getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set sink [[$driver getInst] findITerm CLK]
            }
            set sink_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
            if {[lsearch -exact $done $sink_name] >= 0} {
                continue
            }
            set parent [$sink getNet]
            set parent_driver [$parent getFirstOutput]
            if {$parent_driver eq "NULL"} {
                continue
            }
            set parent_mid [mid_arrival [get_pins "[[$parent_driver getInst] getName]/[[$parent_driver getMTerm] getName]"]]
            if {$parent_mid eq ""} {
                continue
            }
            # Walk up the tree's buffers, and keep the latest net that passes
            lassign [pin_point $sink] sx sy
            set best ""
            set best_mid 0.0
            set net $parent
            for {set step 0} {$step < 16} {incr step} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    break
                }
                set buffer [$driver getInst]
                if {![string match BUF* [[$buffer getMaster] getName]]} {
                    break
                }
                set feed [[$buffer findITerm A] getNet]
                if {$feed eq "NULL"} {
                    break
                }
                set net $feed
                set feeder [$net getFirstOutput]
                if {$feeder eq "NULL"} {
                    break
                }
                set feed_mid [mid_arrival [get_pins "[[$feeder getInst] getName]/[[$feeder getMTerm] getName]"]]
                if {$feed_mid eq ""} {
                    continue
                }
                lassign [pin_point $feeder] fx fy
                set new_mid [expr {$mid - $parent_mid + $feed_mid}]
                if {abs($fx - $sx) + abs($fy - $sy) <= [dbu $reach] && abs($new_mid - $mean) <= $aim
                        && ($best eq "" || abs($new_mid - $mean) < abs($best_mid - $mean))} {
                    set best $net
                    set best_mid $new_mid
                }
            }
            if {$best eq ""} {
                flow_step [format "clock: %s is %.1f ps after the mean; no tree net within %.0f um of %s clocks it within %.0f ps of the mean" \
                    $name [expr {$mid - $mean}] $reach $sink_name $aim]
                lappend done $sink_name
                continue
            }
            $sink disconnect
            $sink connect $best
            if {[llength [$parent getITerms]] <= 1} {
                set orphan [[$parent getFirstOutput] getInst]
                odb::dbInst_destroy $orphan
                odb::dbNet_destroy $parent
            }
            flow_step [format "clock: %s is %.1f ps after the mean; %s hung on %s (%.1f ps after it by the estimate)" \
                $name [expr {$mid - $mean}] $sink_name [$best getName] [expr {$best_mid - $mean}]]
            lappend done $sink_name
            incr in_round
        }
        incr moved $in_round
        if {$in_round == 0} {
            break
        }
    }
    return $moved
}

# Threshold swaps on the routed layout
#
# An SLVT cell has the footprint and pins of its LVT and RVT twins, so swapping the master
# of a routed cell needs no placement or routing change, only a new GDS. The finish stage
# uses this on the few endpoints that the routed repair leaves under a level's setup aim:
# the data cells on the worst path to such an endpoint that are not yet SLVT take their SLVT
# twins one at a time, from the path's start, until the endpoint meets the aim; a swap that
# takes hold anywhere under the hold floor is taken back at once.
# Registers, clock gates and the clock network keep their masters, and so do the spares.
# Returns the number of cells swapped.

proc slvt_twin {master_name} {
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master_name -> base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    expr {$twin eq "NULL" ? "" : $twin}
}

proc swap_flavors_for_setup {setup_aim hold_floor {rounds 4}} {
    # A layout whose hold already lies under the floor keeps what it has
    set hold_floor [expr {min($hold_floor, [sta::worst_slack -min])}]
    set swapped 0
    set tried [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max $setup_aim -group_path_count 500 \
            -endpoint_path_count 1 -sort_by_slack]
        set in_round 0
        foreach path_end $ends {
            set endpoint_pin [get_property $path_end endpoint]
            set endpoint [get_full_name $endpoint_pin]
            if {[dict exists $tried $endpoint]} {
                continue
            }
            dict set tried $endpoint 1
            set changes 0
            set seen {}
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} {
                    continue
                }
                set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst eq "NULL" || [string match spare_* [$inst getName]] || [lsearch -exact $seen $inst] >= 0} {
                    continue
                }
                lappend seen $inst
                set master [$inst getMaster]
                if {[$master isSequential] || [string match ICG* [$master getName]]} {
                    continue
                }
                set twin [slvt_twin [$master getName]]
                if {$twin eq ""} {
                    continue
                }
                # One cell at a time, kept only while hold stays at the floor
                $inst swapMaster $twin
                if {[sta::worst_slack -min] < $hold_floor} {
                    $inst swapMaster $master
                    continue
                }
                incr changes
                if {[get_property $endpoint_pin slack_max] >= $setup_aim} {
                    break
                }
            }
            incr in_round $changes
        }
        incr swapped $in_round
        flow_step [format "flavors: round %d, %d cells to SLVT, setup WNS %.1f ps, hold WNS %.1f ps" \
            $round $in_round [sta::worst_slack -max] [sta::worst_slack -min]]
        if {$in_round == 0} {
            break
        }
    }
    return $swapped
}

# Slew of an enable's buffer tree
# Every mode holds scan_en by case analysis, so the repairs time no path through its buffer
# tree and read no slew on it, while sign-off holds its pins to the slew limit. With the
# case analysis lifted, each driver in the tree whose net reads over the aim at any of its
# loads takes its SLVT twin, which drives the same wire harder in the same footprint.
# Returns the number of cells swapped; the caller reads the constraints again.
proc swap_flavors_for_enable_slew {port aim} {
    unset_case_analysis [get_ports $port]
    set swapped 0
    set nets [list [get_nets -of_objects [get_ports $port]]]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set worst 0.0
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set slew [get_property $pin slew_max]
                if {[string is double -strict $slew] && $slew > $worst} {
                    set worst $slew
                }
                set cell [get_cells -of_objects $pin]
                if {[string match BUF* [get_property $cell ref_name]]} {
                    lappend next [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
                }
            }
            if {$worst <= $aim} {
                continue
            }
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {$driver eq ""} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            set twin [slvt_twin [[$inst getMaster] getName]]
            if {$twin eq ""} {
                continue
            }
            flow_step [format "threshold swap: %s to %s, its net read %.1f ps with %s free" \
                [$inst getName] [$twin getName] $worst $port]
            $inst swapMaster $twin
            incr swapped
        }
        set nets $next
    }
    return $swapped
}

# The routed tree can read slower at a clock pin than the tree stage's estimate, most of all
# at the inputs of clock gates, which that stage sizes up after their drivers. Each driver in
# the clock tree whose net reads over the aim at any of its loads takes its SLVT twin, which
# drives the same wire harder in the same footprint. Returns the number of cells swapped.
proc swap_flavors_for_clock_slew {aim} {
    set swapped 0
    foreach net [clock_tree_nets] {
        set worst 0.0
        set worst_pin ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
        }
        if {$worst <= $aim} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set twin [slvt_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        flow_step [format "threshold swap: %s to %s, its clock net read %.1f ps at %s" \
            [$inst getName] [$twin getName] $worst $worst_pin]
        $inst swapMaster $twin
        incr swapped
    }
    return $swapped
}

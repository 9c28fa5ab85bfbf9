# Pin placement

# Names of the ports that match any pattern, bus bits included
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        foreach pattern $patterns {
            if {$name eq $pattern || [string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Hold a group of ports to a stretch of one edge
proc pin_region {patterns edge from to} {
    set names [ports_matching $patterns]
    if {$names eq ""} {
        flow_fail "no port matches [join $patterns {, }]"
    }
    set_io_pin_constraint -pin_names $names -region "$edge:[um $from]-[um $to]"
    flow_step "pins: [llength $names] of [join $patterns {, }] on $edge [um $from] to [um $to]"
}

# Place the constrained pins and record where they went
proc place_level_pins {file} {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks \
        -write_pin_placement $file
}

# Put the buffers on ports that match a pattern into a fence
proc fence_port_buffers {pattern name} {
    set region [[block] findRegion $name]
    if {$region eq "NULL" || $region eq ""} {
        flow_fail "no fence $name for the buffers of $pattern"
    }
    set count 0
    foreach port [ports_matching [list $pattern]] {
        set net [[[block] findBTerm $port] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::port_buffer} {
                $region addInst $inst
                incr count
            }
        }
    }
    flow_step "fence $name: $count buffers of $pattern ports"
}

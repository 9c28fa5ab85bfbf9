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

# Put the hold buffers in front of fenced registers into their fence
# Buffers that a repair adds join no fence, and legalizing pushed the hold buffers of the
# merger's registers out of its fence into the channel's mouth, so that a gate drove 28 fF
# of wire to them. A hold buffer whose loads all lie in one fence joins it, working back
# along a chain of hold buffers from the register.
proc fence_hold_buffers {} {
    if {[llength [[block] getRegions]] == 0} {
        return
    }
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [[block] getInsts] {
            if {[$inst getRegion] ne "NULL" || ![string match hold* [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
                continue
            }
            set found {}
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] eq $inst} {
                    continue
                }
                lappend found [[$iterm getInst] getRegion]
            }
            set found [lsort -unique $found]
            if {[llength $found] == 1 && [lindex $found 0] ne "NULL"} {
                [lindex $found 0] addInst $inst
                incr joined
                set changed 1
            }
        }
    }
    flow_step "fences: $joined hold buffers joined the fence of their registers"
}

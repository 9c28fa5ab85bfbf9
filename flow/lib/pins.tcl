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

# Put each repair cell into the fence of the cells it connects
# Buffers that a repair adds join no fence, and legalizing pushed those beside fenced cells
# out of the fence, past its edge into the channel's mouth, which then crowded and left
# long wires behind. A buffer or inverter outside every fence whose neighbours all lie in
# one fence joins that fence. One that also meets a port, a partition or loose logic stays
# free, since the fence would pull it away from its other end.
proc join_fences {} {
    if {[llength [[block] getRegions]] == 0} {
        return
    }
    set joined 0
    foreach inst [[block] getInsts] {
        if {[$inst getRegion] ne "NULL" || ![string match {BUF*} [[$inst getMaster] getName]] &&
            ![string match {INV*} [[$inst getMaster] getName]]} {
            continue
        }
        set found {}
        set loose 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                set loose 1
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                set region [[$other getInst] getRegion]
                if {$region eq "NULL"} {
                    set loose 1
                } elseif {$region ni $found} {
                    lappend found $region
                }
            }
        }
        if {!$loose && [llength $found] == 1} {
            [lindex $found 0] addInst $inst
            incr joined
        }
    }
    flow_step "fences: $joined repair cells joined the fence of their neighbours"
}

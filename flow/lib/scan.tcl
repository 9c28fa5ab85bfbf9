# Scan swap and stitch

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        flow_fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# Swap every functional flop for its scan twin
# DFFHQN has QN alone, as SDFHx1 has, so D, CLK and QN keep their nets. The reset
# synchronizers' DFFASRHQNx1 are not matched and stay off the chains. A new instance
# joins no fence of its own, so each twin is put back into its flop's fence.
proc swap_scan_flops {enable_port} {
    set enable [port_net $enable_port]
    set db [ord::get_db]
    set swapped 0
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
            continue
        }
        set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavor]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        set region [$inst getRegion]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create [block] $scan_master $name]
        if {$region ne "NULL"} {
            $region addInst $inst
        }
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }

    # Tie the test enable of every clock gate to scan_en
    set gates 0
    foreach inst [[block] getInsts] {
        if {![string match ICGx* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm SE]
        if {[$pin getNet] ne $enable} {
            $pin disconnect
            $pin connect $enable
            incr gates
        }
    }
    # Keep placement's own buffering off scan_en until the tree is built by location
    $enable setDoNotTouch 1
    global_connect
    flow_step "scan: $swapped flops swapped to SDFHx1, $gates clock gate enables moved to $enable_port"
    return $swapped
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops as a serpentine over bands of the given height, north first
proc serpentine {flops band direction} {
    set keyed {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        set row [expr {int($y / [dbu $band])}]
        set key_x [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key_x $inst]
    }
    set order [expr {$direction eq "south" ? "-decreasing" : "-increasing"}]
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer $order -index 0 $sorted]
    return [lmap item $sorted {lindex $item 2}]
}

# Split flops into groups of equal count by x, then order each group as a U
# Each chain runs south along the west half of its strip and back north along the
# east half, so it starts and ends near the north edge where the scan ports sit.
proc chain_orders {flops count} {
    set keyed [lmap inst $flops {list [lindex [inst_center $inst] 0] $inst}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set total [llength $sorted]
    set orders {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $sorted $first $last]
        set half [expr {[llength $strip] / 2}]
        set west [serpentine [lrange $strip 0 [expr {$half - 1}]] 5.0 south]
        set east [serpentine [lrange $strip $half end] 5.0 north]
        lappend orders [concat $west $east]
    }
    return $orders
}

# Drop a constant driver that no longer drives anything
proc drop_dead_tie {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach inst $drivers {
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $net
    }
}

# Link flops into a chain from a net to an output port
proc link_chain {head_net flops out_port} {
    set net $head_net
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $net
        }
    }
    set bterm [[block] findBTerm $out_port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && $old ne $net} {
        drop_dead_tie $old
    }
}

# Stitch a partition's flops into chains by location
proc stitch_chains {count} {
    set flops {}
    foreach inst [[block] getInsts] {
        if {[is_scan_flop $inst]} {
            lappend flops $inst
        }
    }
    set lengths {}
    set chain 0
    foreach order [chain_orders $flops $count] {
        link_chain [port_net "scan_in\[$chain\]"] $order "scan_out\[$chain\]"
        lappend lengths [llength $order]
        incr chain
    }
    flow_step "scan: [llength $flops] flops in $count chains of [join $lengths {, }]"
}

# Insert the top's own flops at the end of the chains that leave through the given ports
proc stitch_tails {chains} {
    set flops {}
    foreach inst [[block] getInsts] {
        if {[is_scan_flop $inst]} {
            lappend flops $inst
        }
    }
    set lengths {}
    set index 0
    set orders [chain_orders $flops [llength $chains]]
    foreach chain $chains {
        set port "scan_out\[$chain\]"
        set bterm [[block] findBTerm $port]
        set tail [$bterm getNet]
        link_chain $tail [lindex $orders $index] $port
        # Rename the partition chain's net, which kept the port's name once the port moved to
        # the last top flop; the netlist then aliased the port and its parasitics missed it.
        if {[$tail getName] eq $port} {
            $tail rename "scan_tail_$chain"
        }
        lappend lengths [llength [lindex $orders $index]]
        incr index
    }
    flow_step "scan: [llength $flops] top flops added to chains [join $chains {, }] as [join $lengths {, }]"
}

# Build a buffer tree for scan_en by recursive halving of its loads
proc split_loads {loads limit {span 0}} {
    set xs [lmap item $loads {lindex $item 1}]
    set ys [lmap item $loads {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$span > 0 && [llength $loads] > 1 && max($width, $height) > $span}]
    if {[llength $loads] <= $limit && !$wide} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_loads [lrange $sorted $half end] $limit $span]
}

# Move the loads of buffers under a net back onto the net and remove the buffers
proc flatten_buffers {root} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach iterm [$root getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                foreach load [$output getITerms] {
                    if {[$load getInst] ne $inst} {
                        $load disconnect
                        $load connect $root
                    }
                }
                odb::dbNet_destroy $output
            }
            odb::dbInst_destroy $inst
            incr removed
            set found 1
            break
        }
    }
    return $removed
}

proc buffer_enable_tree {enable_port buffer limit {span 0}} {
    set root [port_net $enable_port]
    $root setDoNotTouch 0
    set master [[ord::get_db] findMaster $buffer]
    set flattened [flatten_buffers $root]
    set level 0
    set total 0
    set tree_nets [list $root]
    while 1 {
        set loads {}
        foreach iterm [$root getITerms] {
            set inst [$iterm getInst]
            lassign [inst_center $inst] x y
            lappend loads [list $iterm $x $y]
        }
        if {[llength $loads] <= $limit} {
            break
        }
        incr level
        set count 0
        foreach group [split_loads $loads $limit [expr {$span > 0 ? [dbu $span] : 0}]] {
            set name "scan_en_buffer_${level}_$count"
            set net [odb::dbNet_create [block] "${name}_net"]
            set inst [odb::dbInst_create [block] $master $name]
            set xs [lmap item $group {lindex $item 1}]
            set ys [lmap item $group {lindex $item 2}]
            set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
            set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            [$inst findITerm A] connect $root
            [$inst findITerm Y] connect $net
            lappend tree_nets $net
            incr count
        }
        incr total $count
        flow_step "scan: scan_en level $level has $count buffers"
    }

    # Keep the repair steps off the tree
    foreach net $tree_nets {
        $net setDoNotTouch 1
    }
    global_connect
    flow_step "scan: scan_en tree of $total buffers, $flattened earlier buffers taken out"
    return $total
}

# Hold an enable's buffer tree as it stands
# Every buffer and delay cell below the port, and every net between them, becomes
# dont_touch, so that no later repair sizes, removes or buffers them. Returns the number of
# buffers held.
proc hold_enable_tree {enable_port} {
    set bterm [[block] findBTerm $enable_port]
    if {$bterm eq "NULL" || $bterm eq ""} {
        flow_fail "no port $enable_port"
    }
    set nets [list [$bterm getNet]]
    set held 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match HB* $master])} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            $inst setDoNotTouch 1
            incr held
            lappend nets [$output getNet]
        }
    }
    return $held
}

# Order the chains again by clock leaf, once the tree is built
# Stitched by location before the tree, a chain crosses from one leaf to the next at most
# hops, and a hop between leaves carries their skew into the shift path's hold check. Each
# chain keeps its flops and its ports; it visits them leaf by leaf (the gated nets under one
# leaf together), in the order in which the chain first reached each leaf, and inside a gated
# net or a leaf from each flop to the nearest one left.

# The flop or input port that drives a net, through buffers and inverters
# Returns {flop INST}, {port BTERM} or {none {}}.
proc chain_source {net} {
    for {set guard 0} {$net ne "NULL" && $guard < 64} {incr guard} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port $bterm]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            return {none {}}
        }
        if {[is_scan_flop $driver]} {
            return [list flop $driver]
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
            return {none {}}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {none {}}
}

# The pin or port that joins an output port's path to its last flop's output net
proc chain_tail_attachment {bterm} {
    set attachment $bterm
    set net [$bterm getNet]
    for {set guard 0} {$net ne "NULL" && $guard < 64} {incr guard} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[is_scan_flop $driver]} {
            return [list $attachment $driver]
        }
        set attachment ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set attachment $iterm
            }
        }
        if {$attachment eq ""} {
            break
        }
        set net [$attachment getNet]
    }
    flow_fail "scan: no flop behind [$bterm getName]"
}

# The clock net at a flop, and the leaf above it where that net comes from a clock gate
proc leaf_keys {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return [list "" ""]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set above [[$driver findITerm CLK] getNet]
                if {$above ne "NULL"} {
                    return [list [$above getName] [$net getName]]
                }
            }
            break
        }
    }
    return [list [$net getName] [$net getName]]
}

# From a place, each flop in turn to the nearest one left
proc nearest_order {flops x y} {
    set left [lmap inst $flops {list $inst {*}[inst_center $inst]}]
    set order {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $left {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# Buffers and inverters left without loads, and their nets, back to a flop or a port
proc drop_loadless_drivers {nets} {
    set dropped 0
    set gone [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $gone $net]} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || [is_scan_flop $driver]} {
            continue
        }
        if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        dict set gone $net 1
        incr dropped
    }
    return $dropped
}

proc leaf_crossings {chains} {
    set crossings 0
    foreach chain $chains {
        set last ""
        foreach inst $chain {
            set net [[[$inst findITerm CLK] getNet] getName]
            if {$last ne "" && $net ne $last} {
                incr crossings
            }
            set last $net
        }
    }
    return $crossings
}

proc order_chains_by_leaf {count} {
    # Find each flop's place in its chain
    set next [dict create]
    set heads [dict create]
    set flops 0
    foreach inst [[block] getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        incr flops
        lassign [chain_source [[$inst findITerm SI] getNet]] kind source
        switch $kind {
            flop {
                if {[dict exists $next [$source getName]]} {
                    flow_fail "scan: [$source getName] feeds two chain inputs"
                }
                dict set next [$source getName] $inst
            }
            port {
                dict set heads [$source getName] $inst
            }
            default {
                flow_fail "scan: no flop or port ahead of [$inst getName]/SI"
            }
        }
    }
    set chains {}
    set tails {}
    set walked 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set port "scan_in\[$chain\]"
        if {![dict exists $heads $port]} {
            flow_fail "scan: no chain from $port"
        }
        set inst [dict get $heads $port]
        set order [list $inst]
        while {[dict exists $next [$inst getName]]} {
            set inst [dict get $next [$inst getName]]
            lappend order $inst
            if {[llength $order] > $flops} {
                flow_fail "scan: chain $chain loops"
            }
        }
        lassign [chain_tail_attachment [[block] findBTerm "scan_out\[$chain\]"]] attachment last
        if {$last ne [lindex $order end]} {
            flow_fail "scan: scan_out\[$chain\] is not behind the chain's last flop"
        }
        lappend chains $order
        lappend tails $attachment
        incr walked [llength $order]
    }
    if {$walked != $flops} {
        flow_fail "scan: $walked of $flops flops on the chains"
    }
    set before [leaf_crossings $chains]

    # Order each chain leaf by leaf
    set ordered {}
    foreach order $chains {
        set leaves {}
        set members [dict create]
        foreach inst $order {
            lassign [leaf_keys $inst] leaf net
            if {![dict exists $members $leaf]} {
                lappend leaves $leaf
                dict set members $leaf [dict create]
            }
            dict update members $leaf nets {
                dict lappend nets $net $inst
            }
        }
        lassign [inst_center [lindex $order 0]] x y
        set new {}
        foreach leaf $leaves {
            dict for {net group} [dict get $members $leaf] {
                set part [nearest_order $group $x $y]
                lassign [inst_center [lindex $part end]] x y
                lappend new {*}$part
            }
        }
        lappend ordered $new
    }

    # Link them again
    set old_nets {}
    foreach order $chains new $ordered tail $tails {
        set net [[[lindex $order 0] findITerm SI] getNet]
        foreach inst $new {
            set si [$inst findITerm SI]
            set old [$si getNet]
            if {$old ne $net} {
                lappend old_nets $old
                $si disconnect
                $si connect $net
            }
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $net
            }
        }
        set old [$tail getNet]
        if {$old ne $net} {
            lappend old_nets $old
            $tail disconnect
            $tail connect $net
        }
    }
    set dropped [drop_loadless_drivers [lsort -unique $old_nets]]
    flow_step "scan: chains ordered by clock leaf, $before hops between clock nets before, [leaf_crossings $ordered] after, $dropped buffers taken out"
}

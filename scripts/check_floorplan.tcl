# Floorplan and scan check

# Usage: CHECK_LEVEL=LEVEL CHECK_DEF=FILE.def openroad -exit scripts/check_floorplan.tcl

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Targets of the specification that the flow's settings must carry
set spec_signal_top [dict create willet_sl M5 willet_ingest M5 willet_xt M7]
set spec_supply_pin [dict create willet_sl M5 willet_ingest M5 willet_xt M9]
set spec_chains [dict create willet_sl 4 willet_ingest 4 willet_xt 8]
set tap_reach 30.0

source $root/scripts/layout_common.tcl

source $root/scripts/open_layout.tcl
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]

# Outline
lassign $die die_x1 die_y1 die_x2 die_y2
if {$design_kind eq "top"} {
    lassign [dict get $plan die] want_width want_height
} else {
    lassign $outline($design) want_width want_height
}
set width [expr {$die_x2 - $die_x1}]
set height [expr {$die_y2 - $die_y1}]
item outline [expr {abs($width - $want_width) < 0.001 && abs($height - $want_height) < 0.001}] \
    "die [um $width] x [um $height] um, plan [um $want_width] x [um $want_height] um"

# Utilization as sign-off counts it
set keepout [expr {[info exists keepout_box] ? $keepout_box : {}}]
set use [utilization_figures $block $core $keepout]
if {[info exists target_utilization]} {
    item utilization [expr {[dict get $use utilization] <= $target_utilization}] \
        [format "%.1f%% placed against a %.0f%% target (cells %.0f, taps %.0f, macros %.0f um2 over %.0f um2)" \
            [expr {100 * [dict get $use utilization]}] [expr {100 * $target_utilization}] \
            [dict get $use cells] [dict get $use taps] [dict get $use macros] [dict get $use core]]
}

# Spare cells of a level that plans them, against the specification's budget
# Before the spares go in, the placed cells and the planned spares together stay within the
# utilization target.
if {[info exists spare_clusters]} {
    set to_come [spare_items $block 45.0 1]
    if {[info exists target_utilization]} {
        set with_spares [expr {([dict get $use cells] + [dict get $use taps] + [dict get $use macros] + $to_come) / [dict get $use core]}]
        item utilization_spares [expr {$with_spares <= $target_utilization}] \
            [format "%.1f%% with the %.2f um2 of spares still to come, against %.0f%%" \
                [expr {100 * $with_spares}] $to_come [expr {100 * $target_utilization}]]
    }
}

# Keep-out: no cells, no M1 to M4 shapes, and the obstructions that keep the router out
if {[info exists keepout_box]} {
    set inside [keepout_instances $block $keepout_box [dict get $plan hole]]
    item keepout_cells [expr {[llength $inside] == 0}] \
        "[llength $inside] instances in ([join $keepout_box {, }]) [lrange $inside 0 2]"

    set shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layer [$wire getTechLayer]
                if {$layer ne "NULL" && $layer ne "" && [$layer getName] in $keepout_layers &&
                    [overlaps [box_um $wire] $keepout_box]} {
                    incr shapes
                }
            }
        }
    }
    item keepout_supply [expr {$shapes == 0}] "$shapes supply shapes on [join $keepout_layers {, }] in the keep-out"

    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
            incr routed
        }
    }
    item keepout_signal [expr {$routed == 0}] "$routed routed signal nets; this check reads placed layouts"

    set missing {}
    foreach name $keepout_layers {
        set found 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $name && [covers [box_um $box] $keepout_box]} {
                set found 1
            }
        }
        if {!$found} {
            lappend missing $name
        }
    }
    set hard 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $keepout_box]} {
            set hard 1
        }
    }
    set missing_text [expr {[llength $missing] ? "missing on [join $missing {, }]" : "on [join $keepout_layers {, }]"}]
    item keepout_guards [expr {$hard && [llength $missing] == 0}] \
        "hard placement blockage [expr {$hard ? "present" : "missing"}], obstructions $missing_text"
}

# Pin sides
lassign [pin_side_faults $block $die $pin_sides] matched wrong
item pin_sides [expr {$matched > 0 && [llength $wrong] == 0}] \
    "$matched pins checked, [llength $wrong] on the wrong side [lrange $wrong 0 3]"

# Macros: orientation, place and fixed status
set macro_faults {}
foreach {pattern want} $macro_orients {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        lappend macro_faults "[llength $found] macros match $pattern"
        continue
    }
    set inst [lindex $found 0]
    set box [box_um [$inst getBBox]]
    set macro($pattern) $box
    if {[$inst getOrient] ne $want} {
        lappend macro_faults "[$inst getName] is [$inst getOrient], not $want"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {![covers $core $box]} {
        lappend macro_faults "[$inst getName] leaves the core"
    }
    if {[info exists macro_places] && [dict exists $macro_places $pattern]} {
        lassign [dict get $macro_places $pattern] want_x want_y
        if {abs([lindex $box 0] - $want_x) > 0.05 || abs([lindex $box 1] - $want_y) > 0.05} {
            lappend macro_faults "[$inst getName] at ([um [lindex $box 0]], [um [lindex $box 1]]), plan ($want_x, $want_y)"
        }
    }
}

# The two SRAM columns face each other across their channel
if {[info exists sram_channel] && [llength $macro_faults] == 0} {
    lassign $macro(*wire_table1*) w1x1 w1y1 w1x2 w1y2
    lassign $macro(*xt_table1*) x1x1 x1y1 x1x2 x1y2
    lassign $macro(*wire_table0*) w0x1 w0y1 w0x2 w0y2
    lassign $macro(*xt_table0*) x0x1 x0y1 x0x2 x0y2
    set gap [expr {$w0x1 - $w1x2}]
    if {$gap < $sram_channel} {
        lappend macro_faults "channel [um $gap] um, under $sram_channel um"
    }
    set stack_gap [expr {[info exists sram_stack_gap] ? $sram_stack_gap : 0.0}]
    if {abs($w1x1 - $x1x1) > 0.001 || abs($w0x1 - $x0x1) > 0.001 ||
        abs($w1y1 - $x1y2 - $stack_gap) > 0.05 || abs($w0y1 - $x0y2 - $stack_gap) > 0.05} {
        lappend macro_faults "a lane's tables are not stacked in one column"
    }
    set channel_text ", channel [um $gap] um"
} else {
    set channel_text ""
}
item macros [expr {[llength $macro_faults] == 0}] \
    "[expr {[llength $macro_orients] / 2}] macros$channel_text [join $macro_faults {; }]"

# Taps: every row holds one, and every cell lies within reach of one in its row or a row beside it
set tap_rows [dict create]
set untapped 0
foreach row [$block getRows] {
    dict set tap_rows [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend tap_rows [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach x [dict get $tap_rows [$box yMin]] {
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
            set found 1
            break
        }
    }
    if {!$found} {
        incr untapped
    }
}
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round($tap_reach * [$block getDbUnitsPerMicron])}]
set far 0
set far_example ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set near 0
    foreach y [list [$box yMin] [expr {[$box yMin] - $row_step}] [expr {[$box yMin] + $row_step}]] {
        if {![dict exists $tap_rows $y]} {
            continue
        }
        foreach tap [dict get $tap_rows $y] {
            if {abs($tap - $x) <= $reach} {
                set near 1
                break
            }
        }
        if {$near} {
            break
        }
    }
    if {!$near} {
        incr far
        set far_example [$inst getName]
    }
}
item taps [expr {$untapped == 0 && $far == 0}] \
    "[llength [$block getRows]] rows, $untapped without a tap, $far cells beyond $tap_reach um of a tap $far_example"

# Scan: no plain flop left, and every chain traced from its input port to its output port
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFFHQN* $name]} {
        incr plain
    } elseif {[string match SDFH* $name]} {
        lappend scan_flops $inst
    }
}
item scan_swap [expr {$plain == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, $plain plain DFFHQN flops left"

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : $net}
}

# Scan loads of a net: flop SI pins and blocks' scan_in pins, each with the net that follows
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
            lappend loads [list flop $inst [net_of $inst QN]]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
            lappend loads [list block "[$inst getName]:$index" [net_of $inst "scan_out\[$index\]"]]
        }
    }
    return $loads
}

proc ends_at_port {net} {
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
            return $index
        }
    }
    return -1
}

# Nets behind buffers and inverters (clock inverters too), which the repair steps put on chain nets
proc repeater_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            set out [net_of $inst Y]
            if {$out ne ""} {
                lappend found $out
            }
        }
    }
    return $found
}

proc leads_on {net depth} {
    if {[llength [scan_loads $net]] > 0 || [ends_at_port $net] >= 0} {
        return 1
    }
    if {$depth > 0} {
        foreach next [repeater_nets $net] {
            if {[leads_on $next [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Follow one chain; a block's scan_in[j] continues at its scan_out[j]
proc trace_chain {start} {
    set net $start
    set flops {}
    set segments {}
    for {set step 0} {$step < 200000} {incr step} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            set end [ends_at_port $net]
            if {$end >= 0} {
                return [list $end $flops $segments ""]
            }
            set onward {}
            foreach candidate [repeater_nets $net] {
                if {[leads_on $candidate 64]} {
                    lappend onward $candidate
                }
            }
            if {[llength $onward] != 1} {
                return [list -1 $flops $segments "broken at net [$net getName]"]
            }
            set net [lindex $onward 0]
            continue
        }
        if {[llength $loads] > 1} {
            return [list -1 $flops $segments "forks at net [$net getName]"]
        }
        lassign [lindex $loads 0] kind object next
        if {$kind eq "flop"} {
            lappend flops $object
        } else {
            lappend segments $object
        }
        if {$next eq ""} {
            return [list -1 $flops $segments "no net after $kind"]
        }
        set net $next
    }
    return [list -1 $flops $segments "no end"]
}

set want_chains [dict get $spec_chains $design]
set chain_faults {}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $want_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || $bterm eq "" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "no scan_in\[$chain\]"
        continue
    }
    lassign [trace_chain [$bterm getNet]] end flops segments fault
    if {$fault ne ""} {
        lappend chain_faults "chain $chain $fault"
        continue
    }
    if {$end != $chain} {
        lappend chain_faults "chain $chain leaves at scan_out\[$end\]"
    }
    if {[info exists chain_segments] && [lindex $chain_segments $chain] ne $segments} {
        lappend chain_faults "chain $chain runs through [join $segments { }], not [lindex $chain_segments $chain]"
    }
    foreach inst $flops {
        dict incr on_chain [$inst getName]
    }
    lappend lengths [llength $flops]
}
set twice 0
dict for {name count} $on_chain {
    if {$count > 1} {
        incr twice
    }
}
set missed [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$missed != 0 || $twice != 0} {
    lappend chain_faults "$missed scan flops on no chain, $twice on more than one"
}
item scan_chains [expr {[llength $chain_faults] == 0}] \
    "$want_chains chains of [join $lengths {, }] flops [join $chain_faults {; }]"

# Clock gates take scan_en as their test enable, through the enable's buffer tree
set enable_net [[$block findBTerm scan_en] getNet]
set stray {}
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} {
        continue
    }
    set net [net_of $inst SE]
    for {set depth 0} {$depth < 20 && $net ne "" && $net ne $enable_net} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            set net ""
            break
        }
        set net [net_of $driver A]
    }
    if {$net ne $enable_net} {
        lappend stray [$inst getName]
    }
}
item scan_gates [expr {[llength $stray] == 0}] "[llength $stray] clock gates without scan_en on SE [lrange $stray 0 2]"

# Routing layers of the flow and of the layout
set top_signal [lindex [split $signal_layers -] end]
set supply_faults {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                lappend supply_faults "[$bterm getName] pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
set top_layer_number [[[[ord::get_db] getTech] findLayer $supply_pin_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && $layer ne "" && [$layer getRoutingLevel] > $top_layer_number} {
                lappend supply_faults "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
set supply_faults [lsort -unique $supply_faults]
item routing_layers [expr {$top_signal eq [dict get $spec_signal_top $design] &&
    $supply_pin_layer eq [dict get $spec_supply_pin $design] && [llength $supply_faults] == 0}] \
    "signals $signal_layers, supply pins on $supply_pin_layer [lrange $supply_faults 0 3]"

# Verdict
puts "check: $level [expr {$items - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]

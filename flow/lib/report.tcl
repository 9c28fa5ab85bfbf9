# Placed design reports

source [file join [file dirname [info script]] unit_report.tcl]

# Area of cells, taps and macros over the core less the keep-out, as sign-off counts it
proc utilization {{hole {}}} {
    set cells 0.0
    set taps 0.0
    set macros 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set type [$master getType]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {$type eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
            continue
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [[block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    if {$hole ne ""} {
        lassign $hole x1 y1 x2 y2
        set core_area [expr {$core_area - ($x2 - $x1) * ($y2 - $y1)}]
    }
    dict create cells $cells taps $taps macros $macros core $core_area \
        utilization [expr {($cells + $taps + $macros) / $core_area}]
}

# Share of cells in the SLVT flavor
proc slvt_share {} {
    set all 0
    set slvt 0
    foreach inst [[block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $name] || [string match TAPCELL* $name] || [[$inst getMaster] isFiller]} {
            continue
        }
        incr all
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    expr {$all ? double($slvt) / $all : 0.0}
}

# Data pins of the registers behind a named net, or of registers named by pattern
proc stage2_endpoints {net_pattern register_patterns} {
    set pins {}
    set nets [get_nets -quiet $net_pattern]
    if {[llength $nets] > 0} {
        foreach pin [get_fanout -from $nets -endpoints_only -flat] {
            lappend pins $pin
        }
    }
    foreach pattern $register_patterns {
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend pins $pin
            }
        }
    }
    list [llength $nets] $pins
}

proc endpoint_slacks {pins} {
    set slacks {}
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack ne ""} {
            lappend slacks [list [get_full_name $pin] $slack]
        }
    }
    lsort -unique -real -index 1 $slacks
}

# Free room inside the box that holds most of a unit's cells
proc unit_room {pattern} {
    set xs {}
    set ys {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [inst_center $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] / 20}]
    set high [expr {[llength $xs] - 1 - $low}]
    set box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
    lassign $box x1 y1 x2 y2
    set used 0.0
    foreach inst [[block] getInsts] {
        lassign [inst_center $inst] x y
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set master [$inst getMaster]
            set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set area [expr {[microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
    dict create box [lmap value $box {um [microns $value]}] area $area free [expr {$area - $used}]
}

# Timing, size and room after placement
proc report_placed {stage {hole {}}} {
    global flow_out
    set dir $flow_out/reports
    file mkdir $dir

    estimate_parasitics -placement
    set setup_wns [sta::worst_slack -max]
    set setup_tns [sta::total_negative_slack -max]
    set hold_wns [sta::worst_slack -min]
    set use [utilization $hole]

    set summary [open $dir/$stage.summary w]
    foreach {key value} [list \
        setup_wns_ps [format %.1f $setup_wns] \
        setup_tns_ps [format %.1f $setup_tns] \
        hold_wns_ps [format %.1f $hold_wns] \
        utilization_pct [format %.1f [expr {100 * [dict get $use utilization]}]] \
        cell_area_um2 [format %.1f [dict get $use cells]] \
        tap_area_um2 [format %.1f [dict get $use taps]] \
        macro_area_um2 [format %.1f [dict get $use macros]] \
        core_less_keepout_um2 [format %.1f [dict get $use core]] \
        slvt_pct [format %.1f [expr {100 * [slvt_share]}]] \
        instances [llength [[block] getInsts]]] {
        puts $summary "$key $value"
        flow_step [format "%-22s %s" $key $value]
    }
    close $summary

    # Worst paths at the slow corner, and hold at the fast corner
    report_checks -path_delay max -corner slow -group_path_count 10 -format end > $dir/$stage.setup_ends.rpt
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
        > $dir/$stage.setup_paths.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format end > $dir/$stage.hold_ends.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.limits.rpt
    report_units $stage
    flow_hook report $stage $dir
    return $use
}

# Slack at the fitter's stage 2 side endpoints
# The registers behind the named residual are the endpoints. Where synthesis has not kept
# that name, the side and position registers of stage 2 stand in, and the report says so.
proc report_stage2 {stage net_pattern register_patterns required} {
    global flow_out
    lassign [stage2_endpoints $net_pattern $register_patterns] named pins
    set slacks [endpoint_slacks $pins]
    if {[llength $slacks] == 0} {
        flow_fail "no timed endpoint behind $net_pattern or the stage 2 registers"
    }
    set file [open $flow_out/reports/$stage.stage2.rpt w]
    puts $file "endpoint slack_ps"
    foreach item $slacks {
        puts $file [format "%s %.1f" {*}$item]
    }
    close $file
    if {$named == 0} {
        flow_step "stage 2: no net matches $net_pattern in the netlist, so the stage 2 registers stand in"
    }
    lassign [lindex $slacks 0] worst_pin worst
    set verdict [expr {$worst >= $required ? "meets" : "misses"}]
    flow_step [format "stage 2: %d endpoints, worst %.1f ps at %s, %s the %.0f ps reserve" \
        [llength $slacks] $worst $worst_pin $verdict $required]
    set summary [open $flow_out/reports/$stage.summary a]
    puts $summary [format "stage2_worst_ps %.1f" $worst]
    puts $summary "stage2_named_nets $named"
    close $summary
    return $worst
}

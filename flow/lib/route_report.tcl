# Routing and run reports

source [file join [file dirname [info script]] unit_report.tcl]

# Violations in a router report
proc drc_count {file} {
    if {![file exists $file]} {
        flow_fail "$file is missing"
    }
    set channel [open $file r]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Wall time since the stage began and the session's peak memory
set stage_started [clock seconds]

proc stage_figures {summary_file} {
    global stage_started
    set peak 0
    set channel [open /proc/self/status r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^VmHWM:\s+(\d+)} $line -> kilobytes]} {
            set peak [expr {$kilobytes / 1024}]
        }
    }
    close $channel
    set seconds [expr {[clock seconds] - $stage_started}]
    set summary [open $summary_file a]
    puts $summary "run_time_s $seconds"
    puts $summary "peak_memory_mb $peak"
    close $summary
    flow_step "run time $seconds s, peak memory $peak MB"
}

# Timing and size on the wires the stage has, estimated or extracted
proc report_routed {stage {hole {}} {extra {}}} {
    global flow_out
    set dir $flow_out/reports
    file mkdir $dir
    set use [utilization $hole]
    set summary [open $dir/$stage.summary w]
    foreach {key value} [concat [list \
        setup_wns_ps [format %.1f [sta::worst_slack -max]] \
        setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
        hold_wns_ps [format %.1f [sta::worst_slack -min]] \
        utilization_pct [format %.1f [expr {100 * [dict get $use utilization]}]] \
        cell_area_um2 [format %.1f [dict get $use cells]] \
        instances [llength [[block] getInsts]]] $extra] {
        puts $summary "$key $value"
        flow_step [format "%-22s %s" $key $value]
    }
    close $summary

    # Worst paths at the slow corner, and hold at both corners
    report_checks -path_delay max -corner slow -group_path_count 10 -format end > $dir/$stage.setup_ends.rpt
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
        > $dir/$stage.setup_paths.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format end > $dir/$stage.hold_ends.rpt
    report_checks -path_delay min -corner slow -group_path_count 10 -format end > $dir/$stage.hold_slow_ends.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.limits.rpt
    report_units $stage
    flow_hook report $stage $dir
}

# Procedures that both ECO stages share

# Open the routed base layout under the ECO's constraints, timed on its own extraction,
# and report the base's timing and stage 2 endpoints
proc open_eco_base {} {
    global base_dir reports flow_out signal_layers clock_layers hole
    global stage2_net_pattern stage2_registers stage2_required_slack keepout_box
    set base_dir $::env(FLOW_BASE)
    set reports $flow_out/reports
    file mkdir $reports
    read_corners
    read_db $base_dir/6_final.odb
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    flow_hook read
    foreach corner {slow fast} {
        read_spef -corner $corner $base_dir/6_final.spef
    }
    read_behind_tree
    set hole [expr {[info exists keepout_box] ? $keepout_box : {}}]
    report_routed base $hole
    report_stage2 base $stage2_net_pattern $stage2_registers $stage2_required_slack
}

# Route the touched nets again and extract the layout
# Nets left without pins are removed; every other touched net loses its wires first.
proc route_touched {touched round} {
    global flow_out reports signal_layers platform_dir
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [[block] findNet $name]
        if {$net in {"" NULL}} {
            continue
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        if {[$net getWire] ni {"" NULL}} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    flow_step "global route of $rerouted touched nets"
    global_route -end_incremental -guide_file $flow_out/6_eco_$round.guide
    flow_step "detailed route"
    detailed_route -output_drc $reports/6_eco_$round.drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    set violations [drc_count $reports/6_eco_$round.drc.rpt]
    flow_step "detailed route: $violations violations left"
    if {$violations > 0} {
        flow_fail "the router left $violations violations"
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_out/6_eco_$round.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_out/6_eco_$round.spef
    }
    read_behind_tree
    return $rerouted
}

# Set each stage 2 endpoint's slack beside the base's, in reports/6_final.stage2_change.rpt
proc stage2_change_table {} {
    global reports
    foreach stage {base 6_final} {
        set channel [open $reports/$stage.stage2.rpt r]
        foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
            set endpoint_slack($stage,[lindex $line 0]) [lindex $line 1]
        }
        close $channel
    }
    set channel [open $reports/6_final.stage2_change.rpt w]
    puts $channel "endpoint base_ps eco_ps change_ps"
    foreach key [lsort -dictionary [array names endpoint_slack base,*]] {
        set endpoint [string range $key 5 end]
        if {![info exists endpoint_slack(6_final,$endpoint)]} {
            flow_fail "stage 2 endpoint $endpoint is not timed in the ECO layout"
        }
        set before $endpoint_slack($key)
        set after $endpoint_slack(6_final,$endpoint)
        puts $channel [format "%s %.1f %.1f %.1f" $endpoint $before $after [expr {$after - $before}]]
    }
    close $channel
}

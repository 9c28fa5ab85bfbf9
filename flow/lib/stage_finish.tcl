# Final stage

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/report.tcl
source $flow_lib/route_report.tcl
source $flow_lib/clock_tree.tcl
source $flow_lib/../$flow_level/setup.tcl
source $flow_lib/../$flow_level/clock.tcl
source $flow_lib/../$flow_level/eco.tcl

open_stage 5_route [expr {[info exists extra_libs] ? $extra_libs : {}}]
set_propagated_clock [all_clocks]
flow_hook read

# Fill the rows
# Filler cells carry only the rails, so they go in after routing without touching a wire.
# Every threshold flavor gets fillers of its own, which the placer matches to its neighbours.
set filler_masters {}
foreach tag $vt_tags {
    lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set slvt_pct [format %.1f [expr {100 * [slvt_share]}]]
proc fill_rows {} {
    global filler_masters
    flow_step "fill"
    filler_placement $filler_masters
    global_connect
    check_placement -verbose
}
fill_rows

# Spare cells beside the stages that a later change is planned for
# The layout as routed and filled is saved first as 5_fill, with its parasitics: the top is
# laid out against the views of that layout, which the spares leave as they are. The fill
# then goes, the spares go into free sites with every other cell locked, only their tie
# nets are routed, and the rows are filled again.
if {[info exists spare_clusters]} {
    save_stage 5_fill
    write_verilog -remove_cells [list $tap_master {*}$filler_masters] $flow_out/5_fill.v
    flow_step "extraction of 5_fill"
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_out/5_fill.spef
    source $flow_lib/scan.tcl
    source $flow_lib/spares.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    remove_fillers
    add_spares_to_routed $flow_out/reports
    set slvt_pct [format %.1f [expr {100 * [slvt_share]}]]
    fill_rows
}

# Save the layout and its netlist again after threshold swaps, and extract it anew
proc save_and_extract_again {what} {
    global slvt_pct flow_out tap_master filler_masters platform_dir
    set slvt_pct [format %.1f [expr {100 * [slvt_share]}]]
    save_stage 6_final
    write_verilog -remove_cells [list $tap_master {*}$filler_masters] $flow_out/6_final.v
    flow_step "extraction after $what"
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_out/6_final.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_out/6_final.spef
    }
}

# Save the final layout before extraction, and a netlist without taps and fill
save_stage 6_final
write_verilog -remove_cells [list $tap_master {*}$filler_masters] $flow_out/6_final.v

# Extract and time at both corners
flow_step "extraction"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_out/6_final.spef
}
read_behind_tree

# Close slew at clock pins by threshold swaps alone
# A level that sets final_clock_slew_aim gives the drivers in its clock tree whose nets read
# over the aim their SLVT twins (flow library, threshold swaps), before the setup swaps,
# which then time the tree as it stays.
if {[info exists final_clock_slew_aim]} {
    source $flow_lib/flavor_eco.tcl
    set swapped [swap_flavors_for_clock_slew $final_clock_slew_aim]
    if {$swapped > 0} {
        save_and_extract_again "$swapped threshold swaps in the clock tree"
        read_behind_tree
    }
}

# Close the last setup misses by threshold swaps alone
# A level that sets final_setup_aim takes SLVT twins on the paths that the routed repair
# leaves under it (flow library, threshold swaps); the placement and routing stay as they
# are, so the layout is saved and extracted again only where a cell changed.
if {[info exists final_setup_aim]} {
    source $flow_lib/flavor_eco.tcl
    set swapped [swap_flavors_for_setup $final_setup_aim $final_hold_floor]
    if {$swapped > 0} {
        save_and_extract_again "$swapped threshold swaps"
        read_behind_tree
    }
}

# Close slew on the scan enable's tree by threshold swaps alone
# A level that sets final_enable_slew_aim gives the drivers of the enable's tree whose nets
# read over the aim their SLVT twins (flow library, threshold swaps); the case analysis
# that holds the enable in every mode hides these nets from the repairs.
if {[info exists final_enable_slew_aim]} {
    source $flow_lib/flavor_eco.tcl
    set swapped [swap_flavors_for_enable_slew scan_en $final_enable_slew_aim]
    if {$swapped > 0} {
        save_and_extract_again "$swapped threshold swaps on the enable's tree"
    }
    read_behind_tree
}

# Report timing, size, the tree and the fitter
set reports $flow_out/reports
set hole [expr {[info exists keepout_box] ? $keepout_box : {}}]
report_routed 6_final $hole [list slvt_pct $slvt_pct]
report_tree 6_final_tree
if {[info exists stage2_net_pattern]} {
    report_stage2 6_final $stage2_net_pattern $stage2_registers $stage2_required_slack
}
stage_figures $flow_out/reports/6_final.summary

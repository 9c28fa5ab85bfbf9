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
flow_step "fill"
filler_placement $filler_masters
global_connect
check_placement -verbose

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

# Report timing, size, the tree and the fitter
set reports $flow_out/reports
set hole [expr {[info exists keepout_box] ? $keepout_box : {}}]
report_routed 6_final $hole [list slvt_pct $slvt_pct]
report_tree 6_final_tree
if {[info exists stage2_net_pattern]} {
    report_stage2 6_final $stage2_net_pattern $stage2_registers $stage2_required_slack
}
stage_figures $flow_out/reports/6_final.summary

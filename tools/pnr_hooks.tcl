# Place and route hooks

# Commands here are laypnr's own; the flow in flow/ calls each hook by name when this
# file is present and goes on without it under OpenROAD.

# Fix the effort, which the database does not keep, so that every stage runs alike
proc pnr_hook_read {} {
    set_effort normal
}

# Tell by register whether logic, wire or skew is at fault on the failing paths
proc pnr_hook_report {stage dir} {
    report_failing_paths -format tsv -slack_max 0 -file $dir/$stage.failing.tsv
    puts "pnr_hooks: failing paths by register in $dir/$stage.failing.tsv"
}

# Build the clock tree within the flow's slew and skew aims, from buffers alone
# A level that sets cts_cluster_diameter bounds the span of each leaf's sinks, in um, and
# one that sets cts_cluster_size bounds their number.
proc pnr_hook_clock_tree {buffers max_skew max_slew} {
    set spread {}
    if {[info exists ::cts_cluster_diameter]} {
        set spread [list -sink_clustering_max_diameter $::cts_cluster_diameter]
    }
    if {[info exists ::cts_cluster_size]} {
        lappend spread -sink_clustering_size $::cts_cluster_size
    }
    clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers 0] \
        -max_skew $max_skew -max_slew $max_slew -no_inverters -apply_ndr none {*}$spread
}

# Repair timing and limits on extracted wires, then even out the routed clock tree
# Each round routes and extracts again, and a round that ends worse is taken back. The
# tree's rounds keep a round whose hold slack stays positive, so one that eats into the
# hold margin is followed, where the level asks for it, by one more round of repair.
proc pnr_hook_routed_repair {hold_margin max_slew max_skew rules drc_report {hold_after_tree 0}} {
    repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
    repair_clock_tree -max_slew $max_slew -max_skew $max_skew \
        -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
    if {$hold_after_tree} {
        repair_routed_timing -rounds 1 -setup_margin 0 -hold_margin $hold_margin \
            -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
    }
}

# Repair the limits and setup on extracted wires in one routed round, without hold repair
# The flow calls it while the delay cells are still barred, so that no buffer that this
# round puts in can be one of them.
proc pnr_hook_routed_limits {rules drc_report} {
    repair_routed_timing -rounds 1 -skip_hold -setup_margin 0 \
        -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
}

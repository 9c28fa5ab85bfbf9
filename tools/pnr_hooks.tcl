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

# Clock tree at one corner

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/clock_tree.tcl
source $flow_lib/../$flow_level/setup.tcl
source $flow_lib/../$flow_level/clock.tcl

# Take the mode's constraints
# The tree is the same in every mode, but the modes define their own clocks on it.
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
if {[info exists ::env(FLOW_MODE_SDC)]} {
    set ::env(FLOW_SDC) $::env(FLOW_MODE_SDC)
}

# Find a clock-path slew limit in the constraints
# Every set_max_transition with -clock_path counts, and the lowest one binds all clock pins.
set path_limit ""
set source [open $::env(FLOW_SDC) r]
foreach line [split [read $source] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[lindex $words 0] ne "set_max_transition" || "-clock_path" ni $words} {
        continue
    }
    set values [lsearch -all -inline -regexp [lrange $words 1 end] {^[0-9.]+$}]
    if {[llength $values] == 0} {
        flow_fail "cannot read the limit of: $line"
    }
    set value [lindex $values 0]
    set path_limit [expr {$path_limit eq "" ? $value : min($path_limit, $value)}]
}
close $source

# Read one corner alone
# With several corners loaded, a slew read back is the worst of them.
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_STAGE)
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
if {[info exists extra_libs] && [dict exists $extra_libs $corner]} {
    foreach lib [dict get $extra_libs $corner] {
        read_liberty $lib
    }
}
read_db $flow_out/$stage.odb
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Take the extracted wires where there are any
if {[file exists $flow_out/$stage.spef]} {
    read_spef $flow_out/$stage.spef
} else {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
}
read_behind_tree

# Read the slew at every pin of the tree and the insertion delay
lassign [clock_slew_worst [clock_ports]] slew pin count
if {$count == 0} {
    flow_fail "no clock-tree pin found at $corner in $mode"
}
set reports $flow_out/reports
file mkdir $reports
set name ${stage}_clock_${mode}_$corner
report_clock_skew > $reports/$name.skew.rpt
set summary [open $reports/$name.summary w]
puts $summary [format "%s %s clock_pin_slew_worst_ps %.1f at %s over %d pins" $mode $corner $slew $pin $count]
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set mean [mean_clock_arrival $clock_name]
    puts $summary [format "%s %s clock_mean_latency_%s_ps %.1f" $mode $corner $clock_name $mean]
    flow_step [format "clock at %s in %s: %s mean latency %.1f ps" $corner $mode $clock_name $mean]
}
close $summary

# Hold the tree to its limits
# The constraints' clock-path limit and the flow's own limit hold at every corner. Sign-off
# reads its limit at the typical corner; the flow holds the slow corner, where edges are
# slowest, to it too.
set limits {}
if {$path_limit ne ""} {
    lappend limits [list $path_limit "the constraints' clock-path limit"]
}
lappend limits [list $clock_slew_limit "the flow's limit"]
set text [format "clock slew at %s in %s: worst %.1f ps at %s over %d pins" $corner $mode $slew $pin $count]
foreach limit $limits {
    lassign $limit value label
    if {$slew > $value} {
        flow_fail [format "%s, over %s of %.0f ps" $text $label $value]
    }
}
flow_step "PASS $text, within [join [lmap limit $limits {format "%s of %.0f ps" [lindex $limit 1] [lindex $limit 0]}] { and }]"

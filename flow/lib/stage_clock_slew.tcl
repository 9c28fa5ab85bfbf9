# Clock tree at one corner

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/clock_tree.tcl
source $flow_lib/../$flow_level/setup.tcl
source $flow_lib/../$flow_level/clock.tcl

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
set reports $flow_out/reports
file mkdir $reports
report_clock_skew > $reports/${stage}_clock_$corner.skew.rpt
set summary [open $reports/${stage}_clock_$corner.summary w]
puts $summary [format "%s clock_pin_slew_worst_ps %.1f at %s over %d pins" $corner $slew $pin $count]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set mean [mean_clock_arrival $name]
    puts $summary [format "%s clock_mean_latency_%s_ps %.1f" $corner $name $mean]
    flow_step [format "clock at %s: %s mean latency %.1f ps" $corner $name $mean]
}
close $summary
flow_step [format "clock at %s: worst slew %.1f ps at %s over %d pins" $corner $slew $pin $count]
# The limit holds at the typical corner; the other corners are read for the record.
if {$corner eq "typical" && $slew > $clock_slew_limit} {
    flow_fail [format "clock slew %.1f ps at %s is over the %.0f ps limit" $slew $pin $clock_slew_limit]
}

# Partition views from the routed layout

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/clock_tree.tcl
source $flow_lib/../$flow_level/setup.tcl

# Layout that the views are written from, and their folder
# By default the final layout's, beside it. FLOW_VIEW_STAGE and FLOW_VIEW_OUT write them from
# another stage of the layout into a folder of their own.
set view_stage [expr {[info exists ::env(FLOW_VIEW_STAGE)] ? $::env(FLOW_VIEW_STAGE) : "6_final"}]
set view_out [expr {[info exists ::env(FLOW_VIEW_OUT)] ? $::env(FLOW_VIEW_OUT) : $flow_out}]
file mkdir $view_out

# Write the abstract, or the timing view of one corner
# Each corner is written in a session of its own, because with several corners loaded
# every view takes the slow clock-to-output and hides hold misses at the top.
if {![info exists ::env(FLOW_CORNER)]} {
    read_db $flow_out/$view_stage.odb
    write_abstract_lef -bloat_occupied_layers $view_out/$design.lef
    flow_step "views: wrote $view_out/$design.lef from $view_stage"
    exit
}
set corner $::env(FLOW_CORNER)
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $flow_out/$view_stage.odb

# Read the constraints behind the tree, without the port drivers
# The model would count the clock port's driving cell into every arc.
set source [open $::env(FLOW_SDC) r]
set text [read $source]
close $source
set kept {}
foreach line [split $text \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        lappend kept $line
    }
}
set bare_sdc $view_out/${design}_final_views.sdc
set target [open $bare_sdc w]
puts $target [join $kept \n]
close $target
set ::clock_tree_built 1
read_sdc $bare_sdc
set_propagated_clock [all_clocks]
read_spef $flow_out/$view_stage.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $view_out/${design}_$corner.lib

# Write the mean register latency behind the clock pin, which the top's tree allows for
set latency [open $view_out/${design}_$corner.latency w]
puts $latency [format %.1f [mean_register_arrival clk]]
close $latency
flow_step "views: wrote $view_out/${design}_$corner.lib from $view_stage"

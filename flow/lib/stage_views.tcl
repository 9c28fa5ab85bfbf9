# Partition views for the top

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/../$flow_level/setup.tcl

# Write the abstract, or the timing view of one corner
# Each corner's view is written in a session of its own, because with both corners loaded
# the fast view takes the slow clock-to-output and hides hold misses at the top.
if {![info exists ::env(FLOW_CORNER)]} {
    read_db $flow_out/2_place.odb
    write_abstract_lef -bloat_occupied_layers $flow_out/$design.lef
    flow_step "views: wrote $flow_out/$design.lef"
    exit
}
set corner $::env(FLOW_CORNER)
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $flow_out/2_place.odb

# Read the constraints without the port drivers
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
set bare_sdc $flow_out/${design}_views.sdc
set target [open $bare_sdc w]
puts $target [join $kept \n]
close $target
read_sdc $bare_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $flow_out/${design}_$corner.lib
flow_step "views: wrote $flow_out/${design}_$corner.lib"

# Picture of a placed level

set flow_lib [file dirname [info script]]
set flow_level $::env(FLOW_LEVEL)
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Read the views and the placed DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master {fakeram7_128x64 fakeram_256x64} {
    read_lef $platform_dir/lef/$master.lef
}
if {$flow_level eq "willet_xt"} {
    foreach partition {willet_sl willet_ingest} {
        read_lef [file join [file dirname $::env(FLOW_DEF)] .. .. $partition pnr $partition.lef]
    }
}
read_def $::env(FLOW_DEF)

# Draw cells, macros, blockages and the M5 and upper straps, without rails and pins
set options {}
foreach {control value} {
    Layers/M1 false Layers/M2 false Layers/M3 false Layers/M4 false Layers/M6 false Layers/M7 false
    Misc/Instances/names false Misc/Instances/Pins false
} {
    lappend options -display_option [list $control $value]
}
# Draw 4.5 pixels a micron, the least at which cells are drawn, up to 1000 pixels a side
set die [[ord::get_db_block] getDieArea]
set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set scale [expr {min(4.5, 1000.0 * $microns / max([$die dx], [$die dy]))}]
set width [expr {round($scale * [$die dx] / $microns)}]
set picture [file normalize $::env(FLOW_PNG)]
file delete -force $picture
save_image -width $width {*}$options $picture
if {![file exists $picture]} {
    puts "picture: no image written"
    exit 1
}
puts "picture: wrote $picture"

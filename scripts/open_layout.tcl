# Level layout for the checks

# Read the flow's settings for the level
puts "check: $level from $def_file"
set flow_out [file dirname $def_file]
source $root/flow/lib/chip_plan.tcl
source $root/flow/$level/setup.tcl
set plan [chip_plan]

# Read the views and the layout
if {![file exists $def_file]} {
    puts "check: FAIL no layout at $def_file"
    exit 1
}
if {![read_level_views $platform_dir $design_kind $def_file]} {
    exit 1
}
read_def $def_file
set block [ord::get_db_block]

# Floorplan stage

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/macros.tcl
source $flow_lib/taps.tcl
source $flow_lib/pins.tcl
source $flow_lib/scan.tcl
source $flow_lib/../$flow_level/setup.tcl
source $flow_lib/../$flow_level/clock.tcl

# Read the netlist and the constraints
flow_step "reading $::env(FLOW_NETLIST)"
read_views [expr {[info exists extra_lefs] ? $extra_lefs : {}}]
read_corners [expr {[info exists extra_libs] ? $extra_libs : {}}]
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints
flow_hook read

# Lay out the outline, macros, keep-out and pin regions
flow_step "floorplan"
source $flow_lib/../$flow_level/floorplan.tcl

# Tap the rows and build the power grid
insert_taps $tap_master $tap_distance $macro_halo
source $flow_lib/../$flow_level/pdn.tcl

# Set the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the pins
flow_step "placing pins"
place_level_pins $flow_out/pins.txt

# Swap the flops for scan flops
swap_scan_flops scan_en

save_stage 1_floorplan

# Outline from the synthesized netlist

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/../$flow_level/setup.tcl

read_views
read_verilog $::env(FLOW_NETLIST)
link_design $design

# Sum the cells, the flops and the macros
set db [ord::get_db]
set cells 0.0
set flops 0
set scan_growth 0.0
set macros 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
        continue
    }
    set cells [expr {$cells + $area}]
    if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        set twin [$db findMaster SDFHx1_ASAP7_75t_$flavor]
        set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
        incr flops
    }
}

# Project the routed area and the core that carries it at the target
set routed [expr {($cells + $scan_growth) * (1.0 + $repair_growth)}]
set tap_share 0.012
set taps [expr {$tap_share * $routed}]
set hole 0.0
if {[info exists keepout_box]} {
    lassign $keepout_box x1 y1 x2 y2
    set hole [expr {($x2 - $x1) * ($y2 - $y1)}]
}
set core [expr {($routed + $taps + $macros) / $target_utilization + $hole}]

# Keep the aspect of the present outline
lassign $outline($design) width height
set aspect [expr {$height / $width}]
set core_width [expr {sqrt($core / $aspect)}]
set new_width [snap_up [expr {$core_width + 2 * $core_margin}] $plan_grid]
set new_height [snap_up [expr {$core_width * $aspect + 2 * $core_margin}] 2.16]

foreach {key value} [list \
    instances [llength [[block] getInsts]] \
    cell_area_um2 [format %.0f $cells] \
    flops $flops \
    scan_growth_um2 [format %.0f $scan_growth] \
    repair_growth_pct [format %.0f [expr {100 * $repair_growth}]] \
    routed_cell_area_um2 [format %.0f $routed] \
    tap_area_um2 [format %.0f $taps] \
    macro_area_um2 [format %.0f $macros] \
    keepout_um2 [format %.0f $hole] \
    core_needed_um2 [format %.0f $core] \
    outline_now "[um $width] x [um $height]" \
    outline_needed "[um $new_width] x [um $new_height]"] {
    flow_step [format "size: %-22s %s" $key $value]
}

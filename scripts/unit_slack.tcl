# Worst setup slack of each unit of a level, on any saved stage
#
# UNIT_DB is the stage's database, FLOW_LEVEL the level, FLOW_SDC its functional constraints,
# FLOW_OUT the folder whose reports/ takes UNIT_NAME.units.rpt. With UNIT_SPEF_SLOW and
# UNIT_SPEF_FAST (a routed stage) the parasitics are read, else estimated from the placement.
# Where the database holds a clock tree (UNIT_PROPAGATED=1), clocks are propagated and the
# constraints are read again behind the tree, so that the port budgets count from the mean
# register clock, as in the flow's routed stages.

set flow_lib [file join [file dirname [info script]] .. flow lib]
source $flow_lib/common.tcl
source $flow_lib/report.tcl
source $flow_lib/clock_tree.tcl
source $flow_lib/../$flow_level/setup.tcl

foreach variable {UNIT_DB UNIT_NAME} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        flow_fail "$variable is not set"
    }
}
if {![file exists $::env(UNIT_DB)]} {
    flow_fail "$::env(UNIT_DB) is missing"
}
read_corners [expr {[info exists extra_libs] ? $extra_libs : {}}]
read_db $::env(UNIT_DB)
read_constraints
if {[info exists ::env(UNIT_SPEF_SLOW)] && $::env(UNIT_SPEF_SLOW) ne ""} {
    read_spef -corner slow $::env(UNIT_SPEF_SLOW)
    read_spef -corner fast $::env(UNIT_SPEF_FAST)
} else {
    estimate_parasitics -placement
}
if {[info exists ::env(UNIT_PROPAGATED)] && $::env(UNIT_PROPAGATED)} {
    read_behind_tree
}
file mkdir $flow_out/reports
report_units $::env(UNIT_NAME)
flow_step "wrote $flow_out/reports/$::env(UNIT_NAME).units.rpt, setup WNS [format %.1f [sta::worst_slack -max]] ps"

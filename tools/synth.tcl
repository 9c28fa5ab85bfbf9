# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
puts "synth: $top into $out"

# Pin the thread count
set_thread_count $::env(SYNTH_THREADS)

# Read the slow-corner libraries
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL
# The sign-off RTL check pairs registers by name, so constant and equal flops must survive.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks with the scan-ready gate
# SYNTH_CLOCK_GATE_MAX_BITS, where a level sets it, bounds the registers behind one gate.
set gating [list -cells $::env(SYNTH_CLOCK_GATE)]
if {[info exists ::env(SYNTH_CLOCK_GATE_MAX_BITS)] && $::env(SYNTH_CLOCK_GATE_MAX_BITS) ne ""} {
    lappend gating -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)
}
set_clock_gating {*}$gating

# Read the RTL
set options {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)

# Group cells by unit
# Logic is still optimised across the unit borders; the grouping only names the cells.
set_keep_hierarchy -all -across

# Read the functional constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build the netlist
# The high effort builds at medium too and keeps the better. At the 1.2 GHz grade it gave the
# superlayer 0.9% and the ingest 0.9% less area at the same clock (run grade-1), which the
# outlines need.
puts "synth: building $top"
set effort [expr {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne "" ? $::env(SYNTH_EFFORT) : "high"}]
# A build that is to be mapped onto an earlier one (the second stepping onto the base) takes
# that build's choices of operator forms, so that its logic differs only where the text does.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort $effort {*}$like -stages $out/stages

# Write the netlist, the hints and the reports
write_netlist -flat -paths $out/$top.v
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_choices > $out/choices.txt
puts "synth: wrote $out/$top.v"

# Count cells by unit and threshold voltage
set total 0
set own 0
set units [dict create]
set flavours [dict create LVT 0 SLVT 0 RVT 0]
foreach cell [get_cells *] {
    incr total
    set path [split [get_full_name $cell] /]
    if {[llength $path] == 1} {
        incr own
    }
    if {[llength $path] > 1} {
        dict incr units [lindex $path 0]
    }
    if {[llength $path] > 2} {
        dict incr units [join [lrange $path 0 1] /]
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [get_property $cell ref_name] -> flavour]} {
        dict incr flavours [dict get {L LVT SL SLVT R RVT} $flavour]
    }
}
set registers [llength [all_registers -cells]]
set gates [llength [get_cells -filter {ref_name =~ ICG*} *]]

set report [open $out/cells.txt w]
puts $report "level $top $::env(SYNTH_PARAMETERS)"
puts $report [format "%-44s %8d" cells $total]
puts $report [format "%-44s %8d" registers $registers]
puts $report [format "%-44s %8d" "clock gates" $gates]
dict for {flavour count} $flavours {
    puts $report [format "%-44s %8d  %5.1f%%" "cells in $flavour" $count [expr {100.0 * $count / $total}]]
}
puts $report ""
puts $report [format "%-44s %8s" unit cells]
puts $report [format "%-44s %8d" "(level's own)" $own]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-44s %8d" $unit [dict get $units $unit]]
}
close $report
puts "synth: $total cells, $registers registers, counts in $out/cells.txt"

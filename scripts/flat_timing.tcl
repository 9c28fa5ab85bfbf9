# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set run ${mode}_$corner
set work_dir $out_dir/$run
set report_file $out_dir/$run.rpt
set summary_file $out_dir/$run.summary
set started [clock milliseconds]
set failures {}
file mkdir $work_dir
file delete -force $report_file $summary_file

# Partition instances of the top
set partitions {
    u_ingest willet_ingest
    u_sl0 willet_sl
    u_sl1 willet_sl
    u_sl2 willet_sl
    u_sl3 willet_sl
}

proc progress {text} {
    puts "flat timing $::run: $text"
}

proc write_report {text} {
    set channel [open $::report_file a]
    puts $channel $text
    close $channel
}

proc fail {text} {
    lappend ::failures $text
    progress "FAILED: $text"
    write_report "FAILED: $text"
}

proc peak_memory_gb {} {
    set channel [open /proc/[pid]/status r]
    set status [read $channel]
    close $channel
    if {![regexp {VmHWM:\s+(\d+) kB} $status -> kilobytes]} {
        return 0.0
    }
    expr {$kilobytes / 1048576.0}
}

# Write the summary line and leave
proc finish {{figures ""}} {
    global failures summary_file started mode corner
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    set line "flat timing $mode $corner: "
    if {$figures ne ""} {
        append line "$figures; "
    }
    append line [format "%.0f s, %.1f GB; " $seconds [peak_memory_gb]]
    if {[llength $failures] > 0} {
        append line "FAIL: [lindex [split [lindex $failures 0] \n] 0]"
    } else {
        append line PASS
    }
    set channel [open $summary_file w]
    puts $channel $line
    close $channel
    write_report "\n$line"
    puts $line
    exit [expr {[llength $failures] ? 1 : 0}]
}

proc stop {text} {
    fail $text
    finish
}

write_report "Flat timing of willet_xt, mode $mode, corner $corner\n"

# Check the inputs
set inputs {
    FLAT_TOP_NETLIST "top netlist"
    FLAT_INGEST_NETLIST "ingest netlist"
    FLAT_SL_NETLIST "superlayer netlist"
    FLAT_TOP_SPEF "top parasitics"
    FLAT_INGEST_SPEF "ingest parasitics"
    FLAT_SL_SPEF "superlayer parasitics"
    FLAT_SDC "constraints"
    FLAT_EXTRA_SDC "flat constraints"
}
write_report "Inputs"
foreach {variable label} $inputs {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
        continue
    }
    set path $::env($variable)
    if {![file isfile $path] || ![file readable $path]} {
        fail "$label $path is missing"
        continue
    }
    set file($variable) $path
    write_report [format "  %-22s %s" $label $path]
}
if {[llength $failures] > 0} {
    finish
}

# Accept only the router's notes that the hooks list
# Without the hook every warning of the parasitics and the constraints fails the run.
proc accepted {step line} {
    if {[info commands ::pnr_hook_flat_accepted] eq ""} {
        return 0
    }
    foreach pattern [::pnr_hook_flat_accepted $step] {
        if {[string match $pattern $line]} {
            return 1
        }
    }
    return 0
}

# Read the flow's views and the corner's libraries
set ::env(FLOW_LEVEL) willet_xt
set ::env(FLOW_OUT) $work_dir
source [file join [file dirname [info script]] .. flow lib common.tcl]

progress "reading the $corner libraries and views"
read_views
set libraries [corner_libraries $corner]
foreach library $libraries {
    read_liberty $library
}
write_report "  [llength $libraries] Liberty files of the $corner corner, SRAM views typical"

# Link the top with the partition netlists as its modules
progress "linking the netlists"
read_verilog $file(FLAT_TOP_NETLIST)
read_verilog $file(FLAT_INGEST_NETLIST)
read_verilog $file(FLAT_SL_NETLIST)
set link_text [captured $work_dir/link.log {link_design -hier willet_xt}]
set link_warnings [warnings_in $link_text]
if {[llength $link_warnings] > 0} {
    write_report [join $link_warnings \n]
    stop "the netlists do not link, [llength $link_warnings] warnings,\
        first [lindex $link_warnings 0]"
}
foreach {instance master} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
        stop "the top has no instance $instance"
    }
    # Linking with the hierarchy gives each copy a module of its own (willet_sl_u_sl1).
    if {![string match ${master}* [get_property $cell ref_name]]} {
        stop "$instance is a [get_property $cell ref_name], not a $master"
    }
    if {[llength [get_cells -quiet $instance/*]] == 0} {
        stop "$instance is empty; its netlist did not link"
    }
}
set cell_count [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == false" *]]
write_report "  $cell_count leaf cells, partitions [join [dict keys $partitions] {, }]"

# Read the parasitics, each partition's once per instance
progress "reading the parasitics"
set spef_text [captured $work_dir/spef.log {
    read_spef $file(FLAT_TOP_SPEF)
    read_spef -path u_ingest $file(FLAT_INGEST_SPEF)
    foreach index {0 1 2 3} {
        read_spef -path u_sl$index $file(FLAT_SL_SPEF)
    }
}]

# Sort the notes of the parasitics read
write_report "\nParasitics"
set accepted {}
foreach line [warnings_in $spef_text] {
    if {[accepted parasitics $line]} {
        lappend accepted $line
    } else {
        fail "the parasitics do not read cleanly: $line"
    }
}
foreach line $accepted {
    write_report "  accepted: $line"
}

# Find drivers without parasitics
# A driver whose output has no net, or a net with no other pin, loads nothing and needs none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $work_dir/annotation.log w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
    stop "the annotation report has no counts"
}
set dangling {}
set missing {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
        set section $kind
        continue
    }
    set name [string trim $line]
    if {$section eq "" || $name eq ""} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        stop "the annotation report names an unknown pin $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loaded [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1}]
    if {$section eq "unannotated" && !$loaded} {
        lappend dangling $name
    } else {
        lappend missing "$name ($section)"
    }
}
set listed [expr {[llength $dangling] + [llength $missing]}]
if {$listed != $unannotated_count + $partial_count} {
    stop "the annotation report lists $listed pins for $unannotated_count + $partial_count drivers"
}
set channel [open $work_dir/unannotated.txt w]
puts $channel "# drivers with no load\n[join $dangling \n]"
puts $channel "# drivers with loads\n[join $missing \n]"
close $channel
write_report "  $unannotated_count drivers unannotated, $partial_count in part,\
    [llength $dangling] of them with no load ($work_dir/unannotated.txt)"
if {[llength $missing] > 0} {
    fail "[llength $missing] driven nets have no parasitics, first [lindex $missing 0]"
}

# Read the constraints
# The SDC measures its port budgets from the built clock tree only when this is set.
progress "reading the constraints"
set ::clock_tree_built 1
write_report "\nConstraints"
foreach sdc [list $file(FLAT_SDC) $file(FLAT_EXTRA_SDC)] {
    set text [captured $work_dir/[file tail $sdc].log [list read_sdc $sdc]]

    set lines {}
    foreach line [warnings_in $text] {
        if {![accepted constraints $line]} {
            lappend lines $line
        }
    }
    if {[llength $lines] > 0} {
        write_report [join $lines \n]
        stop "$sdc does not read cleanly flat, first [lindex $lines 0]"
    }
    write_report "  $sdc"

    # Apply sign-off's on-chip variation after the mode's own file
    if {$sdc eq $file(FLAT_SDC)} {
        set_timing_derate -early -cell_delay 0.95
        set_timing_derate -late -cell_delay 1.05
        set_timing_derate -early -net_delay 0.95
        set_timing_derate -late -net_delay 1.05
    }
}
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
    stop "the constraints create no clock"
}

# Measure the mean register clock arrival
# The top's port budgets count from the mean clock arrival of the registers that its file
# sees. Flat, the partitions' registers join that mean and move the budgets, so both means
# are given.
foreach clock [all_clocks] {
    set every {}
    set own {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            continue
        }
        set arrival [expr {($late + $early) / 2}]
        lappend every $arrival
        if {![dict exists $partitions [lindex [split [get_full_name $pin] /] 0]]} {
            lappend own $arrival
        }
    }
    set means {}
    foreach arrivals [list $every $own] label {"all" "top's own"} {
        if {[llength $arrivals] > 0} {
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            lappend means [format "%.1f ps (%s %d)" $mean $label [llength $arrivals]]
        }
    }
    write_report [format "  clock %-8s period %.1f ps, mean register arrival %s" \
        [get_name $clock] [get_property $clock period] [join $means ", "]]
}

# Time setup and hold
progress "timing setup and hold"
set path_count 5
write_report "\nResults (ps)"
foreach side {max min} check {setup hold} {
    set wns($check) [worst_slack -$side]
    set tns($check) [total_negative_slack -$side]
    set failing($check) [sta::endpoint_violation_count $side]
    if {abs($wns($check)) > 1e20} {
        stop "no $check check is timed"
    }
    write_report [format "  %-5s WNS %8.1f  TNS %10.1f  failing endpoints %d" \
        $check $wns($check) $tns($check) $failing($check)]
}

# Tell where each worst path runs
proc path_levels {path_end} {
    global partitions
    set levels {}
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        set head [lindex [split $name /] 0]
        set level [expr {[dict exists $partitions $head] ? $head : "top"}]
        if {[lindex $levels end] ne $level} {
            lappend levels $level
        }
    }
    if {[llength [lsort -unique $levels]] == 1} {
        return "within [lindex $levels 0]"
    }
    return "crosses [join $levels { > }]"
}

# List the worst paths
foreach side {max min} check {setup hold} {
    write_report "\nWorst $check paths"
    write_report [format "  %8s  %s" slack "startpoint > endpoint, levels on the path"]
    set ends [find_timing_paths -path_delay $side -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange $ends 0 [expr {$path_count - 1}]]
    set where($check) ""
    foreach path_end $ends {
        set levels [path_levels $path_end]
        if {$where($check) eq ""} {
            set where($check) $levels
        }
        write_report [format "  %8.1f  %s > %s\n            %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]] $levels]
    }
}

# List the worst register paths across a partition edge
# Port paths are left out here, because their budgets depend on the reference above.
set edge_pins [get_pins [lmap instance [dict keys $partitions] { string cat $instance /* }]]
foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -from [all_registers] -through $edge_pins \
        -to [all_registers -data_pins] -group_path_count $path_count -endpoint_path_count 1 \
        -sort_by_slack]
    set ends [lrange $ends 0 [expr {$path_count - 1}]]
    set edge_slack($check) ""
    write_report "\nWorst $check paths between registers across a partition edge"
    write_report [format "  %8s  %s" slack "startpoint > endpoint, levels on the path"]
    foreach path_end $ends {
        if {$edge_slack($check) eq ""} {
            set edge_slack($check) [get_property $path_end slack]
        }
        write_report [format "  %8.1f  %s > %s\n            %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]] [path_levels $path_end]]
    }
    if {$edge_slack($check) eq ""} {
        stop "no $check path runs between registers across a partition edge"
    }
}

# Write the failing endpoints and the worst paths in full
foreach side {max min} check {setup hold} {
    if {$failing($check) > 0} {
        write_report "\nFailing $check endpoints (at most 50 a group)"
        report_checks -path_delay $side -slack_max 0 -group_path_count 50 -format end \
            >> $report_file
    }
}
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 2 -format full_clock_expanded \
        -fields {capacitance slew fanout nets} >> $report_file
}

# Judge the results
foreach check {setup hold} {
    if {$wns($check) < 0} {
        fail [format "%s WNS %.1f ps, %d failing endpoints" $check $wns($check) $failing($check)]
    }
}
set figures {}
foreach check {setup hold} {
    lappend figures [format "%s WNS %.1f ps, TNS %.1f ps, %d failing, worst path %s,\
        worst register path across an edge %.1f ps" $check $wns($check) $tns($check) \
        $failing($check) $where($check) $edge_slack($check)]
}
progress "done"
finish [join $figures "; "]

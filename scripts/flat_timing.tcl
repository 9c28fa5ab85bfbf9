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
    set seconds [expr {([clock milliseconds] - $::started) / 1000.0}]
    puts [format "flat timing %s: %s (%.0f s)" $::run $text $seconds]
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
if {$corner ni {SS TT FF}} {
    stop "corner $corner is none of SS, TT and FF"
}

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
    if {[file size $path] == 0} {
        fail "$label $path is empty"
        continue
    }
    set file($variable) $path
    write_report [format "  %-22s %s" $label $path]
}
if {[llength $failures] > 0} {
    finish
}

# Check that each parasitics file is of its own level
foreach {variable level} {FLAT_TOP_SPEF willet_xt FLAT_INGEST_SPEF willet_ingest FLAT_SL_SPEF willet_sl} {
    set channel [open $file($variable) r]
    set head [read $channel 2000]
    close $channel
    if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design]} {
        fail "$file($variable) has no *DESIGN line"
    } elseif {$design ne $level} {
        fail "$file($variable) is the parasitics of $design, not of $level"
    }
}
if {[llength $failures] > 0} {
    finish
}

# Pick out the timer's warnings and errors
source [file join [file dirname [info script]] .. flow lib checks.tcl]
proc notes_in {text} {
    lsearch -all -inline -regexp [split $text \n] {^\s*\[?(WARNING|Warning|ERROR|Error)}
}

# Read the corner's libraries
# The SRAMs have a typical view only, which every corner reads.
progress "reading the $corner libraries"
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $library_dir/fakeram7_128x64.lib $library_dir/fakeram_256x64.lib
foreach library $libraries {
    read_liberty $library
}
write_report "  [llength $libraries] Liberty files of the $corner corner, SRAM views typical"

# Link the top with the partition netlists as its modules
progress "linking the netlists"
read_verilog $file(FLAT_TOP_NETLIST)
read_verilog $file(FLAT_INGEST_NETLIST)
read_verilog $file(FLAT_SL_NETLIST)
set link_notes [notes_in [captured $work_dir/link.log {link_design willet_xt}]]
if {[llength $link_notes] > 0} {
    write_report [join $link_notes \n]
    stop "the netlists do not link, [llength $link_notes] warnings,\
        first [lindex $link_notes 0]"
}
foreach {instance master} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
        stop "the top has no instance $instance"
    }
    if {[get_property $cell ref_name] ne $master} {
        stop "$instance is a [get_property $cell ref_name], not a $master"
    }
    if {[llength [get_cells -quiet $instance/*]] == 0} {
        stop "$instance is empty; its netlist did not link"
    }
}
set cell_count [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]
write_report "  $cell_count leaf cells, partitions [join [dict keys $partitions] {, }]"

# Read the parasitics, each partition's once per instance
progress "reading the parasitics"
set spef_notes [notes_in [captured $work_dir/spef.log {
    read_spef $file(FLAT_TOP_SPEF)
    read_spef -path u_ingest $file(FLAT_INGEST_SPEF)
    foreach index {0 1 2 3} {
        read_spef -path u_sl$index $file(FLAT_SL_SPEF)
    }
}]]
write_report "\nParasitics"
foreach line $spef_notes {
    fail "the parasitics do not read cleanly: $line"
}
if {[llength $failures] > 0} {
    finish
}

# Find drivers without parasitics
# A driver that loads nothing needs none.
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

    # Skip the loads that the report lists under a partly annotated driver
    if {[string match "  *" $line]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        stop "the annotation report names an unknown pin $name"
    }
    # Count the loads on the timing graph, which runs through the module boundaries
    set loads 0
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            incr loads
        }
    }
    $edges finish
    if {$section eq "unannotated" && $loads == 0} {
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
    stop "[llength $missing] driven nets have no parasitics, first [lindex $missing 0]"
}

# Find where each partition copy takes its clock
set clock_entries {}
foreach instance [dict keys $partitions] {
    set entries [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]]
    if {[llength $entries] == 0} {
        stop "$instance/clk drives no cell"
    }
    foreach pin $entries {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_hierarchical]} {
            stop "$instance/clk reaches the module [get_full_name $cell] before any cell"
        }
        lappend clock_entries $cell
    }
}

# Leave the clock gates' test enables unknown
# Held at 1 in shift, a test enable makes the condition of the gate's falling-edge arc
# constant, and OpenSTA then disables the default arc, the only one that passes the rising
# edge. Every register behind a gate would go unclocked. Unknown, the test enable selects no
# arc. Warning 1521 would name each of these pins against the propagated scan enable.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
set test_enables {}
foreach cell $clock_gates {
    set pin [sta::find_pin [get_full_name $cell]/SE]
    if {$pin eq "NULL"} {
        stop "the clock gate [get_full_name $cell] has no test enable SE"
    }
    lappend test_enables $pin
}
suppress_msg 1521
set_logic_dc $test_enables

# Stop on any note of an SDC file
proc read_clean_sdc {sdc} {
    set lines [notes_in [captured $::work_dir/[file tail $sdc].log [list read_sdc $sdc]]]
    if {[llength $lines] > 0} {
        write_report [join $lines \n]
        stop "$sdc does not read cleanly flat, first [lindex $lines 0]"
    }
    write_report "  $sdc"
}

# Read the mode's constraints
# The SDC measures its port budgets from the built clock tree only when this is set.
# Its reference is the mean clock arrival of the registers that it sees. The top's sign-off
# sees the partitions as timing views, so only the top's own registers count there. The
# partitions' clock entry cells are disabled while the file is read, so that the same
# registers count here, and enabled again before timing.
progress "reading the constraints"
set ::clock_tree_built 1

# Take the core period from FLAT_PERIOD where it is given (the 1.125 GHz part at 888.9 ps),
# else from the constraints' own default
if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne ""} {
    if {![string is double -strict $::env(FLAT_PERIOD)]} {
        stop "FLAT_PERIOD $::env(FLAT_PERIOD) is not a number"
    }
    set ::clk_period $::env(FLAT_PERIOD)
}
write_report "\nConstraints"
set_disable_timing $clock_entries
read_clean_sdc $file(FLAT_SDC)
unset_disable_timing $clock_entries
write_report "  test enables of [llength $clock_gates] clock gates left unknown"

# Apply sign-off's on-chip variation, then the flat additions
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
read_clean_sdc $file(FLAT_EXTRA_SDC)
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
    stop "the constraints create no clock"
}

# Find the reference pin of each clock's port delays
progress "measuring the clock reference"
write_sdc $work_dir/effective.sdc
set channel [open $work_dir/effective.sdc r]
set effective [read $channel]
close $channel
set references {}
foreach {-> clock pin} [regexp -all -inline -- \
    {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $effective] {
    dict set references $clock $pin 1
}
set port_clocks {}
foreach {-> clock} [regexp -all -inline {_delay \S+ -clock \[get_clocks \{([^\}]+)\}\]} $effective] {
    dict set port_clocks $clock 1
}

# Measure the mean register clock arrival
# Flat, the partitions' registers would move the mean, so both means are given beside the
# arrival at the reference pin.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set every {}
    set own {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        # Skip registers that the clock does not reach
        if {![string is double -strict $late] || ![string is double -strict $early]
            || abs($late) > 1e20 || abs($early) > 1e20} {
            continue
        }
        set arrival [expr {($late + $early) / 2}]
        lappend every $arrival
        if {![dict exists $partitions [lindex [split [get_full_name $pin] /] 0]]} {
            lappend own $arrival
        }
    }
    set means {}
    foreach arrivals [list $own $every] label {"top's own" "all"} {
        if {[llength $arrivals] > 0} {
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            lappend means [format "%.1f ps (%s %d)" $mean $label [llength $arrivals]]
        }
    }
    write_report [format "  clock %-8s period %.1f ps, mean register arrival %s" \
        $name [get_property $clock period] [join $means ", "]]

    # Check that the port delays count from one of the top's own registers
    if {![dict exists $port_clocks $name]} {
        continue
    }
    if {![dict exists $references $name]} {
        stop "the port delays of $name have no reference pin; the clock tree was not seen"
    }
    foreach pin [dict keys [dict get $references $name]] {
        if {[dict exists $partitions [lindex [split $pin /] 0]]} {
            stop "the port delays of $name count from $pin, inside a partition"
        }
        set pin_object [get_pins -quiet $pin]
        if {[llength $pin_object] != 1} {
            stop "the reference pin $pin of $name is not found"
        }
        write_report [format "    port delays from %s, arrival %.1f ps early, %.1f ps late" $pin \
            [get_property $pin_object arrival_min_rise] [get_property $pin_object arrival_max_rise]]
    }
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
progress "listing the paths across partition edges"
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

# Split the worst setup path through each partition pin group into its levels' shares
# Written only where FLAT_CROSSINGS is set, for the port budgets. A share is the data arrival
# gained within one level: the launching level's counts from its register's clock pin, and a
# wire across an edge counts to the level that it enters. The capture register's setup time
# and the clocks' skew are in neither; the slack gives what is left of the cycle.
if {[info exists ::env(FLAT_CROSSINGS)] && $::env(FLAT_CROSSINGS) ne ""} {
    progress "splitting the paths through each partition pin group"
    set crossing_file $out_dir/$run.crossings.txt
    set channel [open $crossing_file w]
    puts $channel "# Worst setup path through each partition pin group, mode $mode, corner $corner,\
        clocks [join [lmap clock [all_clocks] { format "%s %.1f ps" [get_name $clock] [get_property $clock period] }] {, }]"
    puts $channel "# group slack startpoint endpoint then level:share_ps for each level on the path"
    foreach instance [dict keys $partitions] {
        set groups {}
        foreach pin [get_pins $instance/*] {
            set name [get_full_name $pin]
            regsub {\[\d+\]$} $name {} group
            dict lappend groups $group $pin
        }
        foreach group [lsort [dict keys $groups]] {
            set ends [find_timing_paths -path_delay max -through [dict get $groups $group] \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {[llength $ends] == 0} {
                puts $channel "$group untimed"
                continue
            }
            set path_end [lindex $ends 0]
            set shares {}
            set level ""
            set level_start ""
            set last ""
            foreach point [get_property $path_end points] {
                set name [get_full_name [get_property $point pin]]
                set head [lindex [split $name /] 0]
                set here [expr {[dict exists $partitions $head] ? $head : "top"}]
                set arrival [get_property $point arrival]
                if {$level_start eq ""} {
                    set level $here
                    set level_start $arrival
                } elseif {$here ne $level} {
                    lappend shares [format "%s:%.1f" $level [expr {$last - $level_start}]]
                    set level $here
                    set level_start $last
                }
                set last $arrival
            }
            lappend shares [format "%s:%.1f" $level [expr {$last - $level_start}]]
            puts $channel [format "%s %.1f %s %s %s" $group [get_property $path_end slack] \
                [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]] [join $shares " "]]
        }
    }
    close $channel
    write_report "\nPaths through each partition pin group split by level in $crossing_file"
}

# List the worst hold paths into each partition copy
# These are to be set against the partition's own sign-off. Paths are found by endpoint alone,
# which needs no filtered search, and each tells where it starts.
progress "listing the hold paths into each partition copy"
write_report "\nWorst hold paths to endpoints inside each partition copy"
write_report [format "  %8s  %s" slack "startpoint > endpoint, levels on the path"]
set inside {}
foreach instance [dict keys $partitions] {
    set ends [find_timing_paths -path_delay min -to [get_cells $instance/*] \
        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange $ends 0 [expr {$path_count - 1}]]
    if {[llength $ends] == 0} {
        stop "no hold path ends inside $instance"
    }
    dict set inside $instance [get_property [lindex $ends 0] slack]
    foreach path_end $ends {
        write_report [format "  %8.1f  %s > %s\n            %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]] [path_levels $path_end]]
    }
}

# Write the failing endpoints and the worst paths in full
progress "writing the paths"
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
set main_clock [expr {[llength [get_clocks -quiet clk]] ? [get_clocks clk] : [lindex [all_clocks] 0]}]
set figures [list [format "%s period %.1f ps" [get_name $main_clock] [get_property $main_clock period]]]
foreach check {setup hold} {
    lappend figures [format "%s WNS %.1f ps, TNS %.1f ps, %d failing, worst path %s,\
        worst register path across an edge %.1f ps" $check $wns($check) $tns($check) \
        $failing($check) $where($check) $edge_slack($check)]
}
set inside_slacks [lmap {instance slack} $inside { format "%s %.1f" $instance $slack }]
lappend figures "worst hold into [join $inside_slacks {, }] ps"
progress "done"
finish [join $figures "; "]

# Worst setup slack of each unit of a level
#
# A level's setup.tcl lists its units in timing_units, one entry a unit:
#   {label registers {pattern ...}}      data pins of the registers whose names match
#   {label from {port or pin pattern ...}} paths that start at the matching ports or pins
#   {label to {port or pin pattern ...}}   paths that end at the matching ports or pins
#   {label through {pin pattern ...}}     paths through the matching pins
# An optional fourth element is a reserve in ps that the unit's constraint holds back; the
# table then also gives the slack against the clock (the stage 2 endpoints of the fitter).
# Registers that no unit names are gathered as "other registers", so that no endpoint is
# left out of the table.

proc unit_register_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] eq "D"} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

proc unit_objects {patterns} {
    set objects {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] > 0} {
            lappend objects {*}$ports
        } else {
            lappend objects {*}[get_pins -quiet $pattern]
        }
    }
    return $objects
}

# Worst slack over pins by their own property; returns {slack pin count failing}
proc unit_worst_pin {pins} {
    set worst ""
    set worst_pin ""
    set failing 0
    set count 0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || ![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
        }
        incr count
        if {$slack < 0} {
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    list $worst $worst_pin $count $failing
}

proc unit_worst_path {kind objects} {
    set ends [find_timing_paths -path_delay max -$kind $objects -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return [list "" "" 0 0]
    }
    set path_end [lindex $ends 0]
    set slack [get_property $path_end slack]
    set text "[get_full_name [get_property $path_end startpoint]] > [get_full_name [get_property $path_end endpoint]]"
    list $slack $text 1 [expr {$slack < 0}]
}

proc report_units {stage} {
    global flow_out timing_units
    if {![info exists timing_units]} {
        return
    }
    set file [open $flow_out/reports/$stage.units.rpt w]
    puts $file "# Worst setup slack of each unit at $stage, slow corner, clock period\
        [format %.1f [get_property [lindex [all_clocks] 0] period]] ps"
    puts $file "# Written by the flow's unit report, flow/lib/unit_report.tcl"
    puts $file "# unit, endpoints timed, failing, worst slack (ps), slack against the clock where a reserve applies, where"
    set named {}
    foreach unit $timing_units {
        lassign $unit label kind patterns reserve
        if {$kind eq "registers"} {
            set pins [unit_register_pins $patterns]
            foreach pin $pins {
                dict set named [get_full_name $pin] 1
            }
            set result [unit_worst_pin $pins]
        } elseif {$kind in {from to through}} {
            set objects [unit_objects $patterns]
            if {[llength $objects] == 0} {
                flow_fail "unit $label: no port or pin matches $patterns"
            }
            set result [unit_worst_path $kind $objects]
        } else {
            flow_fail "unit $label: kind $kind is none of registers, from, to and through"
        }
        lassign $result worst where count failing
        if {$worst eq ""} {
            # A unit with nothing timed is listed as such, never as a slack
            puts $file [format "%-28s %6d %6s %8s %8s  %s" $label 0 "" untimed "" \
                "no timed path $kind $patterns"]
            continue
        }
        set clock_slack ""
        if {$reserve ne ""} {
            set clock_slack [format %.1f [expr {$worst + $reserve}]]
        }
        puts $file [format "%-28s %6d %6d %8.1f %8s  %s" $label $count $failing $worst $clock_slack $where]
    }

    # Registers that no unit names
    set rest {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] eq "D" && ![dict exists $named [get_full_name $pin]]} {
            lappend rest $pin
        }
    }
    if {[llength $rest] > 0} {
        lassign [unit_worst_pin $rest] worst where count failing
        if {$worst ne ""} {
            puts $file [format "%-28s %6d %6d %8.1f %8s  %s" "other registers" $count $failing $worst "" $where]
        }
    }
    close $file
}

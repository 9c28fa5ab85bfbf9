# Stage checks

# Run a script and return what it reported
proc captured {file script} {
    log_begin $file
    set failed [catch {uplevel 1 $script} message]
    log_end
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {$failed} {
        append text "\n$message"
    }
    return $text
}

proc warnings_in {text} {
    lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR|Error}
}

# Read the constraints and stop on any line that matches nothing or fails
proc read_checked_sdc {file} {
    global flow_out
    set lines [warnings_in [captured $flow_out/read_sdc.log {read_sdc $file}]]
    if {[llength $lines] > 0} {
        flow_fail "the constraints do not read cleanly:\n[join $lines \n]"
    }
}

# Stop on unconstrained endpoints, illegal macros and unconnected supplies
proc check_stage {stage} {
    global flow_out
    set faults {}

    set lines [warnings_in [captured $flow_out/$stage.setup_check.log {
        check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }]]
    if {[llength $lines] > 0} {
        lappend faults "timing setup: [join $lines {; }]"
    }

    # Macros inside the die and apart from each other
    set die [[block] getDieArea]
    set macros {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "macro [$inst getName] leaves the die"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "macro [$inst getName] is not fixed"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < [$inst getName]} {
                continue
            }
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
                [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                lappend faults "macros [$inst getName] and [$other getName] overlap"
            }
        }
    }

    # Every supply pin on its net, and each net whole
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open > 0} {
        lappend faults "$open supply pins on no net"
    }
    foreach net {VDD VSS} {
        set lines [warnings_in [captured $flow_out/$stage.grid_$net.log {check_power_grid -net $net}]]
        if {[llength $lines] > 0} {
            lappend faults "grid $net: [join [lrange $lines 0 2] {; }]"
        }
    }

    if {[llength $faults] > 0} {
        flow_fail "$stage checks:\n[join $faults \n]"
    }
    flow_step "$stage checks: constraints, macros and supplies clean"
}

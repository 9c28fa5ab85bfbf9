# Clock arrival at the port registers

# Usage: FLOW_LEVEL=LEVEL FLOW_OUT=FOLDER FLOW_SDC=LEVEL.func.sdc CHECK_DEF=FILE.def CHECK_CORNER=slow|fast \
#   <router> -exit scripts/check_port_clock.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/lib/common.tcl
source $root/flow/lib/clock_tree.tcl
source $root/flow/$flow_level/setup.tcl
source $root/scripts/layout_common.tcl

set def_file $::env(CHECK_DEF)
set corner $::env(CHECK_CORNER)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $def_file].spef"}]
set view_dir [file join [file dirname $def_file] .. ..]
set started [clock milliseconds]
puts "check: $design port clocks at the $corner corner from $def_file"

# Spread allowed between the levels' clock references at the top
# The budgets split each partition path as if every level's registers were clocked at
# its mean arrival at one time. The top's tree is built to a 30 ps skew bound, and the
# top wire keeps about 80 ps of its share spare, so 30 ps is what the levels may differ.
set level_skew_limit 30.0

# Inputs without a clocked budget
# scan_en is held by case analysis, and the top's resets are asynchronous with a bound
# that ignores clock latency.
set unclocked_inputs [dict create willet_sl {scan_en} willet_ingest {scan_en} willet_xt {scan_en rst_n axi_rst_n}]

# Drop the figures of an earlier run, which the top would otherwise read
set result_file [file join $flow_out port_clock_$corner.txt]
file delete $result_file

# Read the views, the layout and its parasitics at one corner
foreach path [list $def_file $spef_file] {
    if {![file exists $path]} {
        item port_clock_$corner 0 "no file at $path"
        exit 1
    }
}
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
set partition_lefs {}
if {$design_kind eq "top"} {
    foreach partition {willet_sl willet_ingest} {
        set lib [file join $view_dir $partition pnr ${partition}_$corner.lib]
        set lef [file join $view_dir $partition pnr $partition.lef]
        if {![file exists $lib] || ![file exists $lef]} {
            item port_clock_$corner 0 "no views of $partition at [file dirname $lib]"
            exit 1
        }
        read_liberty $lib
        lappend partition_lefs $lef
    }
}
read_views $partition_lefs
read_def $def_file
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $spef_file
read_behind_tree
flow_step "read the layout, $spef_file and the constraints at $corner"

# Registers next to the ports, found through the netlist
proc is_register {master} {
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc input_registers {block unclocked} {
    set found [dict create]
    set pending {}
    set seen [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $unclocked || $net eq "NULL" ||
            [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lappend pending $net
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            # Stop at partitions and clock gates, whose outputs are clock nets.
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            if {[is_register $master]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    dict values $found
}

proc output_registers {block} {
    set found [dict create]
    set pending {}
    set seen [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend pending $net
        }
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            if {[is_register $master]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    dict values $found
}

# Rising-edge arrival at a pin, midway between early and late, as {clock time}
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
            lappend found $clock [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}

# Arrival at every register clock pin, by name
set sta_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sta_pins [string map {\\ {}} [get_full_name $pin]] $pin
}

# Measure each side's registers for every clock
set block [ord::get_db_block]
set unread {}
set figures [dict create]
foreach side {input output} {
    if {$side eq "input"} {
        set registers [input_registers $block [dict get $unclocked_inputs $design]]
    } else {
        set registers [output_registers $block]
    }
    flow_step "[llength $registers] registers on $side ports"
    foreach inst $registers {
        set name [string map {\\ {}} [clock_pin_of $inst]]
        if {![dict exists $sta_pins $name]} {
            lappend unread $name
            continue
        }
        set arrivals [rise_arrival [dict get $sta_pins $name]]
        if {[llength $arrivals] == 0} {
            lappend unread $name
            continue
        }
        foreach {clock time} $arrivals {
            dict lappend figures [list $clock $side] $time
        }
    }
}
if {[llength $unread] > 0} {
    item port_clock_$corner 0 "[llength $unread] port registers without a clock arrival [lrange $unread 0 2]"
    exit 1
}
if {[dict size $figures] == 0} {
    item port_clock_$corner 0 "no port register found"
    exit 1
}

# Arrival at the clock ports, which the insertion delay counts from
proc port_arrival {name} {
    set pin [get_ports -quiet $name]
    if {$pin eq ""} {
        return ""
    }
    lindex [rise_arrival $pin] 1
}

proc span {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Report each clock against the budgets' reference
set result [open $result_file w]
foreach clock [lsort -unique [lmap key [dict keys $figures] {lindex $key 0}]] {
    set reference [mean_clock_arrival $clock]
    set source [get_property [get_clocks $clock] sources]
    set origin [port_arrival [get_full_name [lindex $source 0]]]
    if {$origin eq ""} {
        set origin 0.0
    }
    set texts {}
    set all {}
    set line "clock $clock reference [format %.1f [expr {$reference - $origin}]]"
    foreach side {input output} {
        if {![dict exists $figures [list $clock $side]]} {
            continue
        }
        set values [dict get $figures [list $clock $side]]
        lappend all {*}$values
        lassign [span $values] low high
        lappend texts [format "%s %d at %.1f to %.1f" $side [llength $values] [expr {$low - $origin}] [expr {$high - $origin}]]
        append line [format " %s_min %.1f %s_max %.1f" $side [expr {$low - $origin}] $side [expr {$high - $origin}]]
    }
    lassign [span $all] low high
    puts $result $line
    item port_clock_${corner}_$clock 1 [format \
        "insertion %.1f to %.1f ps (%s), skew %.1f ps, budget reference %.1f ps; sign-off holds each to the reference" \
        [expr {$low - $origin}] [expr {$high - $origin}] [join $texts {, }] [expr {$high - $low}] \
        [expr {$reference - $origin}]]
}

# At the top, each partition's reference as the top's tree delivers it
# A partition's clock pin arrival at the top plus its own reference, read from the
# partition's check at the same corner, is where its port budgets count from.
if {$design_kind eq "top"} {
    set top_reference [mean_clock_arrival clk]
    set references [list [list top $top_reference]]
    set port_times [concat {*}[lmap side {input output} {
        expr {[dict exists $figures [list clk $side]] ? [dict get $figures [list clk $side]] : {}}
    }]]
    set missing {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set figure_file [file join [file dirname $flow_out] $master port_clock_$corner.txt]
        set partition ""
        if {[file exists $figure_file]} {
            set channel [open $figure_file r]
            foreach line [split [read $channel] \n] {
                if {[lindex $line 0] eq "clock" && [lindex $line 1] eq "clk"} {
                    set partition [lrange $line 2 end]
                }
            }
            close $channel
        }
        set pin [get_pins -quiet [$inst getName]/clk]
        set arrival [expr {$pin eq "" ? "" : [lindex [rise_arrival $pin] 1]}]
        if {[catch {dict get $partition reference} partition_reference] || $arrival eq ""} {
            lappend missing "[$inst getName] ($figure_file)"
            continue
        }
        lappend references [list [$inst getName] [expr {$arrival + $partition_reference}]]
        foreach key {input_min input_max output_min output_max} {
            if {[dict exists $partition $key]} {
                lappend port_times [expr {$arrival + [dict get $partition $key]}]
            }
        }
        puts $result [format "partition %s pin %.1f reference %.1f" [$inst getName] $arrival [expr {$arrival + $partition_reference}]]
    }
    if {[llength $missing] > 0} {
        item level_skew_$corner 0 "no figures of [join $missing {, }]; check the partitions first"
    } else {
        set times [lmap entry $references {lindex $entry 1}]
        lassign [span $times] low high
        set texts [lmap entry $references {format "%s %.1f" {*}$entry}]
        lassign [span $port_times] port_low port_high
        item level_skew_$corner [expr {$high - $low <= $level_skew_limit}] [format \
            "levels' clock references %.1f ps apart against %.0f ps (%s); port registers of all levels at %.1f to %.1f ps" \
            [expr {$high - $low}] $level_skew_limit [join $texts {, }] $port_low $port_high]
    }
}
close $result

puts [format "check: %s port clocks at %s: %d passed, %d failed in %.1f s" $design $corner \
    [expr {$items - $failures}] $failures [expr {([clock milliseconds] - $started) / 1000.0}]]
exit [expr {$failures ? 1 : 0}]

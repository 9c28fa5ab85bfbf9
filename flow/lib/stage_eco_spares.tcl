# Metal-only ECO on the routed base layout
#
# The patch's new gates are mapped onto the base's spare cells, whose inputs the base ties
# and whose outputs it leaves open. No cell is added, removed, moved or resized, fill
# included: a spare's tie connections give way to the patch's nets, the old drivers that the
# patch takes out stay in place with their outputs unused, and only the changed nets are
# routed again, so that the base's front-end masks serve the second stepping.

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/report.tcl
source $flow_lib/route_report.tcl
source $flow_lib/clock_tree.tcl
source $flow_lib/scan.tcl
source $flow_lib/spares.tcl
source $flow_lib/../$flow_level/setup.tcl
source $flow_lib/../$flow_level/clock.tcl
source $flow_lib/../$flow_level/eco.tcl
source $flow_lib/eco_common.tcl

open_eco_base
set started [clock seconds]
global_route -start_incremental

# Function of a cell: its master's name without drive and flavor
proc cell_function {master_name} {
    if {![regexp {^([A-Z0-9]+?)x[0-9]+[a-z0-9]*_ASAP7_75t_(R|L|SL)$} $master_name -> function]} {
        return $master_name
    }
    return $function
}

proc cell_drive {master_name} {
    if {[regexp {^[A-Z0-9]+?x([0-9]+)} $master_name -> drive]} {
        return $drive
    }
    return 0
}

# Free spares of the base, by function
set free_spares [dict create]
set spare_count 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie* $name]} {
        continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ni {"" NULL}} {
            set open 0
        }
    }
    if {!$open} {
        flow_fail "spare $name drives a net in the base layout"
    }
    dict lappend free_spares [cell_function [[$inst getMaster] getName]] $inst
    incr spare_count
}
if {$spare_count == 0} {
    flow_fail "the base layout has no spare cell"
}
flow_step "base: $spare_count free spares of [dict size $free_spares] functions"

# Read the patch
# Records on the base's cells apply as they stand, except that a cell to remove stays in
# place. A new gate's records wait for its spare.
set channel [open $::env(FLOW_ECO_PATCH) r]
set records [split [string trim [read $channel]] \n]
close $channel
set db [ord::get_db]
set new_master [dict create]
set new_pins [dict create]
set new_order {}
set touched [dict create]
set left_in_place {}
proc net_named {name} {
    set net [[block] findNet $name]
    if {$net in {"" NULL}} {
        set net [odb::dbNet_create [block] $name]
    }
    return $net
}
foreach record $records {
    set fields [split $record " "]
    lassign $fields action name
    if {$action eq "add"} {
        dict set new_master $name [lindex $fields 2]
        dict set new_pins $name {}
        lappend new_order $name
        continue
    }
    if {[dict exists $new_master $name]} {
        if {$action ne "connect"} {
            flow_fail "unknown record on a new gate: $record"
        }
        dict lappend new_pins $name [lindex $fields 2] [lindex $fields 3]
        continue
    }
    set inst [[block] findInst $name]
    if {$inst in {"" NULL}} {
        flow_fail "the patch names $name, which the layout does not have"
    }
    if {$action eq "remove"} {
        lappend left_in_place $name
        continue
    }
    set iterm [$inst findITerm [lindex $fields 2]]
    if {$iterm in {"" NULL}} {
        flow_fail "$name has no pin [lindex $fields 2]"
    }
    if {$action eq "disconnect"} {
        if {[$iterm getNet] ni {"" NULL}} {
            dict set touched [[$iterm getNet] getName] 1
        }
        $iterm disconnect
    } elseif {$action eq "connect"} {
        set net [net_named [lindex $fields 3]]
        $iterm connect $net
        dict set touched [$net getName] 1
    } else {
        flow_fail "unknown patch record: $record"
    }
}
# The old drivers that the patch takes out stay in place. Where one still drives a net, that
# net may reach only other old drivers: each of them keeps its inputs driven, so no gate of
# the dead logic floats, and a net that a live cell reads stops the stage.
set dead [dict create]
foreach name $left_in_place {
    dict set dead $name 1
}
foreach name $left_in_place {
    foreach iterm [[[block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net in {"" NULL}} {
            continue
        }
        foreach other [$net getITerms] {
            if {$other ne $iterm && ![dict exists $dead [[$other getInst] getName]]} {
                flow_fail "old driver $name still drives [$net getName], which [[$other getInst] getName] reads"
            }
        }
    }
}
flow_step "patch: [llength $new_order] new gates, [llength $left_in_place] old drivers left in place"

# Assign each new gate to a free spare of its function
# A gate aims at the mean place of the base pins on its nets and of the spares already
# assigned to gates on them. Gates go in rounds: in each, every gate that has an aim takes the
# nearest free spare of its function in its layer's cluster, a spare of a lower drive than the
# patch's counting 5 um farther; only where its cluster has none left does it take the nearest
# in another. A gate whose nets meet only unassigned gates waits for the next round.
proc gate_aim {gate} {
    global new_pins spare_of
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach {pin net_name} [dict get $new_pins $gate] {
        set net [[block] findNet $net_name]
        set base_pins [expr {$net in {"" NULL} ? {} : [$net getITerms]}]
        foreach iterm $base_pins {
            set owner [$iterm getInst]
            if {[string match spare_* [$owner getName]] && ![info exists ::assigned([$owner getName])]} {
                continue
            }
            lassign [inst_center $owner] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        foreach other [dict keys $spare_of] {
            if {$other eq $gate} {
                continue
            }
            foreach {other_pin other_net} [dict get $new_pins $other] {
                if {$other_net eq $net_name} {
                    lassign [inst_center [dict get $spare_of $other]] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Home cluster of each new gate
# The patch gives each layer a window detect and a side select of its own. Gates that share a
# new net form a group, which takes the layer of the residual bits that it reads, the lowest
# on a tie. The spare plan (scripts/spare_plan.py) takes the same rule, so that each cluster
# holds what its gates need.
set group_of [dict create]
foreach gate $new_order {
    dict set group_of $gate $gate
}
proc group_root {gate} {
    global group_of
    while {[dict get $group_of $gate] ne $gate} {
        set gate [dict get $group_of $gate]
    }
    return $gate
}
set gates_on [dict create]
foreach gate $new_order {
    foreach {pin net_name} [dict get $new_pins $gate] {
        dict lappend gates_on $net_name $gate
    }
}
dict for {net_name gates} $gates_on {
    if {[string match *.eco_net_* $net_name]} {
        set first [group_root [lindex $gates 0]]
        foreach gate [lrange $gates 1 end] {
            set root [group_root $gate]
            if {$root ne $first} {
                dict set group_of $root $first
            }
        }
    }
}
proc best_layer {counts} {
    set best {}
    dict for {layer count} $counts {
        if {$best eq "" || $count > [dict get $counts $best] || ($count == [dict get $counts $best] && $layer < $best)} {
            set best $layer
        }
    }
    return $best
}
set votes [dict create]
dict for {net_name gates} $gates_on {
    if {[regexp {\.residual\\?\[([0-9]+)\\?\]$} $net_name -> bit]} {
        foreach gate $gates {
            dict incr votes "[group_root $gate] [expr {$bit / $spare_layer_bits}]"
        }
    }
}
set counts_of_group [dict create]
dict for {key count} $votes {
    lassign $key root layer
    dict set counts_of_group $root $layer $count
}
set layer_of_group [dict create]
dict for {root counts} $counts_of_group {
    dict set layer_of_group $root [best_layer $counts]
}

# Join each group that reads no residual bit to the layer that it shares the most nets with
# Each pass counts only groups placed in earlier passes, so the order of the gates does not
# matter; the copies of single registers read other copies' selects.
set roots [lsort -unique [lmap gate $new_order {group_root $gate}]]
while {[dict size $layer_of_group] < [llength $roots]} {
    set placed [dict create]
    foreach root $roots {
        if {[dict exists $layer_of_group $root]} {
            continue
        }
        set nets_read [dict create]
        foreach gate $new_order {
            if {[group_root $gate] eq $root} {
                foreach {pin net_name} [dict get $new_pins $gate] {
                    dict set nets_read $net_name 1
                }
            }
        }
        set shared [dict create]
        foreach net_name [dict keys $nets_read] {
            set others [dict create]
            foreach other [dict get $gates_on $net_name] {
                dict set others [group_root $other] 1
            }
            foreach other [dict keys $others] {
                if {$other ne $root && [dict exists $layer_of_group $other]} {
                    dict incr shared [dict get $layer_of_group $other]
                }
            }
        }
        if {[dict size $shared] > 0} {
            dict set placed $root [best_layer $shared]
        }
    }
    if {[dict size $placed] == 0} {
        flow_fail "[expr {[llength $roots] - [dict size $layer_of_group]}] groups of new gates belong to no layer"
    }
    set layer_of_group [dict merge $layer_of_group $placed]
}
set home [dict create]
foreach gate $new_order {
    dict set home $gate [dict get $layer_of_group [group_root $gate]]
}

set spare_of [dict create]
set waiting $new_order
set assignment {}
set drive_penalty [dbu 5.0]
set borrowed 0
for {set round 1} {[llength $waiting] > 0} {incr round} {
    set next {}
    set progress 0
    foreach gate $waiting {
        set aim [gate_aim $gate]
        if {$aim eq ""} {
            lappend next $gate
            continue
        }
        lassign $aim aim_x aim_y
        set master_name [dict get $new_master $gate]
        set function [cell_function $master_name]
        if {![dict exists $free_spares $function] || [llength [dict get $free_spares $function]] == 0} {
            flow_fail "no free spare of function $function for $gate ($master_name)"
        }
        set candidates {}
        foreach spare [dict get $free_spares $function] {
            if {[string match "spare_[dict get $home $gate]_*" [$spare getName]]} {
                lappend candidates $spare
            }
        }
        if {[llength $candidates] == 0} {
            set candidates [dict get $free_spares $function]
            incr borrowed
        }
        set best {}
        set best_cost 0
        foreach spare $candidates {
            lassign [inst_center $spare] x y
            set cost [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
            if {[cell_drive [[$spare getMaster] getName]] < [cell_drive $master_name]} {
                set cost [expr {$cost + $drive_penalty}]
            }
            if {$best eq "" || $cost < $best_cost} {
                set best $spare
                set best_cost $cost
            }
        }
        set remaining {}
        foreach spare [dict get $free_spares $function] {
            if {$spare ne $best} {
                lappend remaining $spare
            }
        }
        dict set free_spares $function $remaining
        dict set spare_of $gate $best
        set ::assigned([$best getName]) 1
        lassign [inst_center $best] x y
        lappend assignment [list $gate $master_name [$best getName] [[$best getMaster] getName] \
            [format %.2f [microns [expr {abs($x - $aim_x) + abs($y - $aim_y)}]]] $round]
        set progress 1
    }
    if {!$progress} {
        flow_fail "[llength $next] new gates meet no placed pin: [lrange $next 0 4]"
    }
    set waiting $next
}

# Wire each spare as its gate: the tie connections go, the patch's nets come
# Spares and tie nets are dont_touch against the repair steps; each is freed for its own
# change and held again after it.
foreach gate $new_order {
    set spare [dict get $spare_of $gate]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch $held
        }
    }
    foreach {pin net_name} [dict get $new_pins $gate] {
        set iterm [$spare findITerm $pin]
        if {$iterm in {"" NULL}} {
            flow_fail "spare [$spare getName] ([[$spare getMaster] getName]) has no pin $pin of $gate"
        }
        set net [net_named $net_name]
        $iterm connect $net
        dict set touched [$net getName] 1
    }
    $spare setDoNotTouch 1
}

# Hang a net's new loads on a free spare buffer
# The buffer's tie connections give way, its inputs join the net and its output drives the
# new loads on a net of its own. Of an AND or OR gate taken as a buffer, every input joins
# the net, except that an AND gate's inputs tied high keep their tie and load the net less. The net, the new one and the ties go to the touched nets.
proc hang_on_spare_buffer {net new_loads best {tag spare_buffer}} {
    global free_spares touched
    set function [cell_function [[$best getMaster] getName]]
    dict set free_spares $function [lsearch -all -inline -not -exact [dict get $free_spares $function] $best]
    set ::assigned([$best getName]) 1
    $best setDoNotTouch 0
    set and_gate [string match AND* [[$best getMaster] getName]]
    set kept {}
    foreach iterm [$best getITerms] {
        set tie [$iterm getNet]
        if {$and_gate && [$iterm isInputSignal] && $tie ni {"" NULL} && [string match *_tiehi_net [$tie getName]]} {
            lappend kept $iterm
            continue
        }
        if {$tie ne "NULL" && $tie ne "" && [$tie getSigType] eq "SIGNAL"} {
            dict set touched [$tie getName] 1
            set held [$tie isDoNotTouch]
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch $held
        }
    }
    set net_name [$net getName]
    set buffer_net [net_named "[string map {\\ {} [ _ ] {}} $net_name]_$tag"]
    foreach iterm $new_loads {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $buffer_net
        $load setDoNotTouch $held
    }
    foreach iterm [$best getITerms] {
        if {$iterm in $kept} {
            continue
        }
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $buffer_net
        }
    }
    $best setDoNotTouch 1
    dict set touched $net_name 1
    dict set touched [$buffer_net getName] 1
}

# Buffer the new loads of full adder outputs
# The window detect reads each residual bit twice or more, and most bits come from an FAx1,
# whose sum output took 137 ps with four new loads on layer 1's residual[33]. Where a full
# adder's output gets three or more new loads, a free spare buffer of their cluster takes
# them, so that the adder drives its old loads and one pin.
set buffered {}
foreach net_name [lsort -dictionary [dict keys $gates_on]] {
    set net [[block] findNet $net_name]
    if {$net in {"" NULL}} {
        continue
    }
    set driver ""
    set new_loads {}
    foreach iterm [$net getITerms] {
        set owner [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $owner
        } elseif {[info exists ::assigned([$owner getName])]} {
            lappend new_loads $iterm
        }
    }
    if {$driver eq "" || ![string match FA* [[$driver getMaster] getName]] || [llength $new_loads] < 3} {
        continue
    }
    set layer [dict get $home [lindex [dict get $gates_on $net_name] 0]]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $new_loads {
        lassign [inst_center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set aim_x [expr {$sum_x / [llength $new_loads]}]
    set aim_y [expr {$sum_y / [llength $new_loads]}]
    set best {}
    set best_cost 0
    set free_buffers [expr {[dict exists $free_spares BUF] ? [dict get $free_spares BUF] : {}}]
    foreach spare $free_buffers {
        if {![string match "spare_${layer}_*" [$spare getName]]} {
            continue
        }
        lassign [inst_center $spare] x y
        set cost [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $spare
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        flow_step "buffers: no free spare buffer in layer $layer's cluster for $net_name"
        continue
    }
    hang_on_spare_buffer $net $new_loads $best
    lappend buffered [list $net_name [$best getName] [llength $new_loads] \
        [format %.2f [microns [expr {abs([lindex [inst_center $best] 0] - $aim_x) + abs([lindex [inst_center $best] 1] - $aim_y)}]]]]
}
flow_step "buffers: [llength $buffered] full adder outputs buffered ([join [lmap row $buffered {lindex $row 0}] {, }])"

# Split the loads of base nets that a new gate takes over
# The patch hands some base nets to a new gate, whose spare is of the patch's drive, often
# x1, where the base's repair had sized the old driver up: u_fitter._22950_, which an AND2x6
# drove to 26 loads, went to an AO32x1 spare and read 222 ps of slew and 109 ps of delay at
# the slow corner, and the next gate 83 ps more, leaving stage 2 at -50.1 ps (run repair-6,
# first ECO). Where a new gate of a drive under eco_split_drive takes over a base net of
# eco_split_loads or more loads, the loads are cut by place along the net's longer side into
# one group per eco_split_loads loads, rounded up, and each group hangs on the free spare
# that lies best on the way from the new gate to the group's centre (the rule of the slew
# step below), of any cluster. A free AND2, OR2, AO21, OA21 or OA22 of drive x2 or more
# serves as a buffer with all its inputs joined.
# The spare BUFx2 cells are of regular threshold, and one took 62.8 ps to drive 9 loads of
# _22950_ at the slow corner, so a BUF counts eco_split_r_penalty um farther than a cell of
# super-low threshold.
if {![info exists eco_split_loads]} {
    set eco_split_loads 9
}
if {![info exists eco_split_drive]} {
    set eco_split_drive 4
}
if {![info exists eco_split_r_penalty]} {
    set eco_split_r_penalty 20.0
}
proc way_cost {spare from_x from_y to_x to_y} {
    lassign [inst_center $spare] x y
    set first [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set second [expr {abs($x - $to_x) + abs($y - $to_y)}]
    expr {$first + $second + abs($first - $second) / 2.0}
}
set split {}
foreach gate $new_order {
    set spare [dict get $spare_of $gate]
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net in {"" NULL} || [string match *.eco_net_* [$net getName]]
                || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads {}
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                lappend loads [concat $other [inst_center [$other getInst]]]
            }
        }
        if {[llength $loads] < $eco_split_loads || [cell_drive [[$spare getMaster] getName]] >= $eco_split_drive} {
            continue
        }
        set xs [lmap row $loads {lindex $row 1}]
        set ys [lmap row $loads {lindex $row 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set loads [lsort -real -index $axis $loads]
        set groups [expr {([llength $loads] + $eco_split_loads - 1) / $eco_split_loads}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        lassign [inst_center $spare] drive_x drive_y
        for {set group 0} {$group < $groups} {incr group} {
            set rows [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set aim_x [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]] / double([llength $rows])}]
            set aim_y [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]] / double([llength $rows])}]
            set best ""
            set best_cost 0
            set candidates {}
            foreach function {BUF AND2 OR2 AO21 OA21 OA22} {
                if {![dict exists $free_spares $function]} {
                    continue
                }
                foreach candidate [dict get $free_spares $function] {
                    if {$function eq "BUF" || [cell_drive [[$candidate getMaster] getName]] >= 2} {
                        lappend candidates $candidate
                    }
                }
            }
            foreach candidate $candidates {
                set cost [way_cost $candidate $drive_x $drive_y $aim_x $aim_y]
                if {[string match *_R [[$candidate getMaster] getName]]} {
                    set cost [expr {$cost + [dbu $eco_split_r_penalty]}]
                }
                if {$best eq "" || $cost < $best_cost} {
                    set best $candidate
                    set best_cost $cost
                }
            }
            if {$best eq ""} {
                flow_fail "split: no free spare buffer or gate to take as one is left for [$net getName]"
            }
            hang_on_spare_buffer $net [lmap row $rows {lindex $row 0}] $best "spare_split_$group"
            lassign [inst_center $best] x y
            lappend split [list [$net getName] [$best getName] [llength $rows] \
                [format %.2f [microns [expr {abs($x - $aim_x) + abs($y - $aim_y)}]]]]
        }
        flow_step "split: [$net getName] of $gate ([[$spare getMaster] getName]): [llength $loads] loads on $groups spare buffers"
    }
}
flow_step "split: [llength $split] spare buffers on base nets that new gates took over"
set buffered [concat $buffered $split]
global_connect

# Write the assignment and the spares used by function
set channel [open $reports/6_final.spares.rpt w]
puts $channel "gate patch_cell spare spare_cell distance_um round"
set worst_distance 0.0
set used_by_function [dict create]
foreach row $assignment {
    puts $channel [join $row " "]
    set worst_distance [expr {max($worst_distance, [lindex $row 4])}]
    dict incr used_by_function [cell_function [lindex $row 3]]
}
close $channel
set channel [open $reports/6_final.spare_buffers.rpt w]
puts $channel "net spare new_loads distance_um"
foreach row $buffered {
    puts $channel [join $row " "]
}
close $channel
set used_text [join [lmap {function count} [lsort -stride 2 $used_by_function] {format %s:%d $function $count}] " "]
flow_step [format "spares: %d of %d used, %d from another layer's cluster, each within %.1f um of its aim (%s)" \
    [llength $new_order] $spare_count $borrowed $worst_distance $used_text]

# Route the changed nets, and nothing else
set rerouted [route_touched $touched 1]

# Worst slew over a net's pins, at the corners loaded
proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin in {"" NULL}} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Buffer the new loads of routed nets over the slew aim
# r2_fixed[547]'s QN, an SDFHx1 that drives three base loads within 30 um, took a spare of
# layer 4's cluster 122 um away and read 320 ps at the slow corner in sign-off, the
# library's limit (run repair-1). Once the changed nets are routed and extracted, each whose
# pins read over the level's eco_slew_aim hands its new loads to the free spare buffer, of
# any cluster, that lies best on the way from its driver to them: the least length through
# it, with half the difference of its two legs added, so that it splits the way. Those nets
# are routed again.
if {[info exists eco_slew_aim]} {
    set before_round $touched
    set touched [dict create]
    set slow {}
    foreach net_name [lsort -dictionary [dict keys $before_round]] {
        set net [[block] findNet $net_name]
        if {$net in {"" NULL}} {
            continue
        }
        set worst [net_worst_slew $net]
        if {$worst <= $eco_slew_aim} {
            continue
        }
        set driver [$net getFirstOutput]
        set new_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [info exists ::assigned([[$iterm getInst] getName])]} {
                lappend new_loads $iterm
            }
        }
        if {$driver eq "NULL" || [llength $new_loads] == 0} {
            flow_step [format "slew: %s reads %.1f ps and has no new loads to hand on" $net_name $worst]
            continue
        }
        lassign [inst_center [$driver getInst]] drive_x drive_y
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $new_loads {
            lassign [inst_center [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set aim_x [expr {$sum_x / [llength $new_loads]}]
        set aim_y [expr {$sum_y / [llength $new_loads]}]
        set best ""
        set best_cost 0
        foreach spare [dict get $free_spares BUF] {
            lassign [inst_center $spare] x y
            set first [expr {abs($x - $drive_x) + abs($y - $drive_y)}]
            set second [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
            set cost [expr {$first + $second + abs($first - $second) / 2.0}]
            if {$best eq "" || $cost < $best_cost} {
                set best $spare
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            flow_step [format "slew: %s reads %.1f ps and no free spare buffer is left" $net_name $worst]
            continue
        }
        hang_on_spare_buffer $net $new_loads $best
        lassign [inst_center $best] x y
        lappend slow [list $net_name [$best getName] [llength $new_loads] \
            [format %.2f [microns [expr {abs($x - $aim_x) + abs($y - $aim_y)}]]]]
        flow_step [format "slew: %s read %.1f ps; its %d new loads hang on %s" \
            $net_name $worst [llength $new_loads] [$best getName]]
    }
    set channel [open $reports/6_final.spare_buffers.rpt a]
    foreach row $slow {
        puts $channel [join $row " "]
    }
    close $channel
    if {[llength $slow] > 0} {
        global_connect
        foreach name [dict keys $touched] {
            if {![dict exists $before_round $name]} {
                incr rerouted
            }
        }
        route_touched $touched 2
        foreach row $slow {
            set net [[block] findNet [lindex $row 0]]
            flow_step [format "slew: %s reads %.1f ps after the buffer" [lindex $row 0] [net_worst_slew $net]]
        }
    }
    set touched [dict merge $before_round $touched]
    flow_step "slew: [llength $slow] nets over $eco_slew_aim ps buffered"
}

# Save the final layout before extraction, and a netlist without taps and fill
set filler_masters {}
foreach tag $vt_tags {
    lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
check_placement -verbose
save_stage 6_final
write_verilog -remove_cells [list $tap_master {*}$filler_masters] $flow_out/6_final.v

# Extract and time at both corners
flow_step "extraction"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_out/6_final.spef
}
read_behind_tree

# Report timing, size, the tree and the fitter
set figures [spare_figures]
report_routed 6_final $hole [list slvt_pct [format %.1f [expr {100 * [slvt_share]}]] cells_added 0 \
    cells_removed 0 cells_sized 0 nets_rerouted $rerouted spares_used [dict get $figures used] \
    spares [expr {[dict get $figures count]}] eco_run_time_s [expr {[clock seconds] - $started}]]
report_tree 6_final_tree
report_stage2 6_final $stage2_net_pattern $stage2_registers $stage2_required_slack
stage2_change_table
stage_figures $flow_out/reports/6_final.summary

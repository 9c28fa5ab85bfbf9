# Hand-off views of a routed level

set flow_lib [file dirname [info script]]
source $flow_lib/common.tcl
source $flow_lib/clock_tree.tcl
source $flow_lib/../$flow_level/setup.tcl

set database $::env(FLOW_DATABASE)
set view_dir $::env(FLOW_VIEW_DIR)
file mkdir $view_dir

# Write the abstract, with the keep-out open
# Every layer that the level uses is blocked over the whole outline. The keep-out is then
# cut out of the layers that it keeps free, so that the chip can place the monitor there.
if {![info exists ::env(FLOW_CORNER)]} {
    read_db $database
    set lef $view_dir/$design.lef
    set draft $flow_out/$design.lef
    write_abstract_lef -bloat_occupied_layers $draft
    if {![info exists keepout_box]} {
        file rename -force $draft $lef
        flow_step "views: wrote $lef from [file tail $database]"
        exit
    }

    # List the layers to open: the keep-out's metals, the vias between them, and the implants
    set opened $keepout_layers
    set top_level [[[ord::get_db_tech] findLayer [lindex $keepout_layers end]] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
        set type [$layer getType]
        if {$type eq "CUT"} {
            set upper [$layer getUpperLayer]
            if {$upper ne "NULL" && [$upper getRoutingLevel] <= $top_level} {
                lappend opened [$layer getName]
            }
        } elseif {$type in {IMPLANT MASTERSLICE}} {
            lappend opened [$layer getName]
        }
    }

    set source [open $draft r]
    set lines [split [read $source] \n]
    close $source
    set die [[block] getDieArea]
    set width [format %g [microns [$die dx]]]
    set height [format %g [microns [$die dy]]]
    lassign $keepout_box x1 y1 x2 y2
    set hole_rects [list \
        "0 0 $width $y1" "0 $y2 $width $height" "0 $y1 $x1 $y2" "$x2 $y1 $width $y2"]
    set kept {}
    set in_obs 0
    set layer ""
    set cut {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
            set layer $name
        }
        if {$in_obs && $layer in $opened && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent rx1 ry1 rx2 ry2]} {
            if {$rx1 != 0 || $ry1 != 0 || abs($rx2 - $width) > 1e-6 || abs($ry2 - $height) > 1e-6} {
                flow_fail "the abstract blocks $layer with $rx1 $ry1 $rx2 $ry2, not the whole outline"
            }
            foreach rect $hole_rects {
                lappend kept "${indent}RECT  $rect ;"
            }
            lappend cut $layer
            continue
        }
        lappend kept $line
    }
    foreach layer $keepout_layers {
        if {$layer ni $cut} {
            flow_fail "the abstract has no blockage on $layer to open over the keep-out"
        }
    }
    set target [open $draft w]
    puts -nonewline $target [join $kept \n]
    close $target
    file rename -force $draft $lef
    flow_step "views: wrote $lef from [file tail $database], keep-out open on [join $cut {, }]"
    exit
}

# Read one corner's libraries, the partitions' among them
# Each corner is written in a session of its own, because with several corners loaded
# every arc takes the slow clock-to-output.
set corner $::env(FLOW_CORNER)
foreach lib [concat [corner_libraries $corner] $::env(FLOW_EXTRA_LIBS)] {
    read_liberty $lib
}
read_db $database
read_spef $::env(FLOW_SPEF)

# Read the constraints behind the tree, without the port drivers
# The model would count the clock port's driving cell into every arc.
set source [open $::env(FLOW_SDC) r]
set text [read $source]
close $source
set kept {}
foreach line [split $text \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        lappend kept $line
    }
}
set bare_sdc $flow_out/${design}_views_$corner.sdc
set target [open $bare_sdc w]
puts $target [join $kept \n]
close $target
set ::clock_tree_built 1
read_checked_sdc $bare_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $flow_out/${design}_$corner.lib

# Write each clock's mean register latency behind its pin
# The model's arcs count from the pins, so the chip's tree must allow for this delay.
set latency [open $flow_out/${design}_$corner.latency w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $latency "$name [format %.1f [mean_register_arrival $name]]"
}
close $latency

# Move both into the hand-off, the Liberty last, since make goes by it
foreach suffix {latency lib} {
    file rename -force $flow_out/${design}_$corner.$suffix $view_dir/${design}_$corner.$suffix
    flow_step "views: wrote $view_dir/${design}_$corner.$suffix from [file tail $database] and [file tail $::env(FLOW_SPEF)]"
}

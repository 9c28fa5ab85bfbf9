# Picture of a placed level

set flow_lib [file dirname [info script]]
set flow_level $::env(FLOW_LEVEL)
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Read the views and the placed DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master {fakeram7_128x64 fakeram_256x64} {
    read_lef $platform_dir/lef/$master.lef
}
if {$flow_level eq "willet_xt"} {
    foreach partition {willet_sl willet_ingest} {
        read_lef [file join [file dirname $::env(FLOW_DEF)] .. .. $partition pnr $partition.lef]
    }
}
read_def $::env(FLOW_DEF)

# Draw the SRAMs of each partition copy in place
# The partitions' abstracts hide their SRAMs, so each placed SRAM of a partition's final DEF
# is added to the picture's session at its place in the top, mirrored with its copy.
set partitions {}
set keep_outs {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set partition_def [file join [file dirname $::env(FLOW_DEF)] .. .. [$master getName] pnr 6_final.def]
    if {![file exists $partition_def]} {
        continue
    }
    lassign [$inst getLocation] origin_x origin_y
    set height [$master getHeight]
    set mirrored [expr {[$inst getOrient] in {MX R180}}]
    lappend partitions $inst
    set channel [open $partition_def r]
    while {[gets $channel line] >= 0} {
        # Keep the partition's placement blockage, which is the keep-out
        if {[regexp {^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
            if {$mirrored} {
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            lappend keep_outs [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
            continue
        }
        if {![regexp {^\s*- (\S+) (fakeram\S*) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)} $line -> name ram x y orient]} {
            continue
        }
        set ram_master [[ord::get_db] findMaster $ram]
        set copy [odb::dbInst_create [ord::get_db_block] $ram_master "[$inst getName]/$name"]
        if {$mirrored} {
            set y [expr {$height - $y - [$ram_master getHeight]}]
            set orient [dict get {N FS FS N FN S S FN} $orient]
        }
        $copy setOrient [dict get {N R0 FS MX FN MY S R180} $orient]
        $copy setLocation [expr {$origin_x + $x}] [expr {$origin_y + $y}]
        $copy setPlacementStatus FIRM
    }
    close $channel
}

# Draw each partition copy as its outline, so that its SRAMs show, and the keep-out on M4
if {[info exists ::env(FLOW_PICTURE_PLAN)]} {
    foreach inst $partitions {
        set box [$inst getBBox]
        odb::dbBlockage_create [ord::get_db_block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        odb::dbInst_destroy $inst
    }
    foreach box $keep_outs {
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M4] {*}$box
    }
}

# Draw cells, macros, blockages and the M5 and upper straps, without rails and pins
set options {}
foreach {control value} {
    Layers/M1 false Layers/M2 false Layers/M3 false Layers/M4 false Layers/M6 false Layers/M7 false
    Misc/Instances/names false Misc/Instances/Pins false
} {
    lappend options -display_option [list $control $value]
}

# Leave the straps out where only the floorplan is asked for
# Over a whole top the M5, M8 and M9 straps hide the partitions, SRAMs and keep-out.
if {[info exists ::env(FLOW_PICTURE_PLAN)]} {
    foreach layer {M5 M8 M9 Pad} {
        lappend options -display_option [list Layers/$layer false]
    }
    lappend options -display_option [list Layers/M4 true]
}
# Draw 4.5 pixels a micron, the least at which cells are drawn, up to 1000 pixels a side
set die [[ord::get_db_block] getDieArea]
set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set scale [expr {min(4.5, 1000.0 * $microns / max([$die dx], [$die dy]))}]
set width [expr {round($scale * [$die dx] / $microns)}]
set picture [file normalize $::env(FLOW_PNG)]
file delete -force $picture
save_image -width $width {*}$options $picture
if {![file exists $picture]} {
    puts "picture: no image written"
    exit 1
}
puts "picture: wrote $picture"

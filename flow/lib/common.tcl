# Flow settings and common procedures

source [file join [file dirname [info script]] chip_plan.tcl]

set flow_level $::env(FLOW_LEVEL)
set flow_out $::env(FLOW_OUT)
file mkdir $flow_out

# Pin the thread count
# Placement and repair give the same result only at the same thread count.
set flow_threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $flow_threads

# Locate the platform
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054

# List the cells of the three threshold flavors
set vt_tags {R L SL}
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeram7_128x64 fakeram_256x64}

# Widest straps that the rule deck allows
# The deck limits M4 to M9 (rules M4.W.2 to M9.W.5), and the technology LEF states only the
# M8 limit. M6 and M7 also may not be an even multiple of 32 nm up to 640 nm (M6.W.3, M7.W.3).
set strap_max_width {M4 0.48 M5 0.48 M6 0.64 M7 0.64 M8 2.0 M9 2.0}
set strap_step_rule {M6 0.032 M7 0.032}

# Stop on a strap wider than the rule deck allows
proc check_strap_width {layer width} {
    global strap_max_width strap_step_rule
    if {[dict exists $strap_max_width $layer] && $width > [dict get $strap_max_width $layer] + 1e-6} {
        flow_fail "a $width um strap on $layer is wider than the rule deck's [dict get $strap_max_width $layer] um"
    }
    if {[dict exists $strap_step_rule $layer]} {
        set steps [expr {$width / [dict get $strap_step_rule $layer]}]
        if {abs($steps - round($steps)) < 1e-6 && round($steps) % 2 == 0 && $width <= 0.64 + 1e-6} {
            flow_fail "a $width um strap on $layer is an even multiple of the layer's 32 nm width"
        }
    }
}

proc corner_libraries {corner} {
    global platform_dir macro_masters
    set code [dict get {slow SS typical TT fast FF} $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files \
            $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    # The SRAMs have a typical view only, which both corners read.
    foreach master $macro_masters {
        lappend files $platform_dir/lib/NLDM/$master.lib
    }
    return $files
}

# Cells that the repair steps leave alone
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx* DFFLQ* ICGx*DC* DHLx* DLLx*}

# Delay cells for hold repair
# The platform bars every *xp* cell, its hold buffers among them. HB1xp67 to HB4xp67 give more
# delay for their area than the pairs of BUFx2 that hold repair strings otherwise, so the hold
# repairs may take them (run grade-1: 70.6 um2 less in the superlayer at the same slack).
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# The repairs also size existing buffers, and with the delay cells free they can take one
# for a buffer whose net has no timing in the flow's functional mode: at the top a scan enable
# buffer became an HB1xp67 that drove 184 um to 574 ps (run grade-1), which only the shift
# mode shows. A level's hold_kept_cells names the instances that the repairs keep as they are.
proc with_hold_cells {body} {
    set kept {}
    if {[info exists ::hold_kept_cells]} {
        foreach pattern $::hold_kept_cells {
            lappend kept {*}[get_cells -quiet $pattern]
        }
        if {[llength $kept] > 0} {
            set_dont_touch $kept
        }
    }
    unset_dont_use $::hold_cells
    set code [catch {uplevel 1 $body} result options]
    set_dont_use $::hold_cells
    if {[llength $kept] > 0} {
        unset_dont_touch $kept
    }
    return -options $options $result
}

# Report progress
proc flow_step {text} {
    puts "flow: [format %-10s $::flow_level] $text"
}

proc flow_fail {text} {
    puts "flow: [format %-10s $::flow_level] FAILED: $text"
    exit 1
}

source [file join [file dirname [info script]] checks.tcl]

# Tool hooks
# Commands that only the installed tool has live in tools/, which the flow sources when it is there.
set hook_file [file join [file dirname [info script]] .. .. tools pnr_hooks.tcl]
if {[file exists $hook_file]} {
    source $hook_file
}

proc flow_hook {name args} {
    if {[info commands ::pnr_hook_$name] ne ""} {
        ::pnr_hook_$name {*}$args
    }
}

# Convert between microns and database units
proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {units} {
    expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc block {} {
    ord::get_db_block
}

# Read the technology and the cell views
proc read_views {{extra_lefs {}}} {
    global tech_lef cell_lefs platform_dir macro_masters
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    foreach lef $extra_lefs {
        read_lef $lef
    }
}

proc read_corners {{extra_libs {}}} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
        if {[dict exists $extra_libs $corner]} {
            foreach lib [dict get $extra_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    }
}

# Read the constraints and the wire values
proc read_constraints {} {
    global platform_dir flow_dont_use
    read_checked_sdc $::env(FLOW_SDC)
    source $platform_dir/setRC.tcl
    set_dont_use $flow_dont_use
}

# Save a stage as database, DEF and netlist
proc save_stage {name} {
    global flow_out tap_master
    flow_step "writing $name"
    global_connect
    write_db $flow_out/$name.odb
    write_def $flow_out/$name.def
    write_verilog -remove_cells [list $tap_master] $flow_out/$name.v
}

# Open the database of the previous stage
proc open_stage {name {extra_libs {}}} {
    global flow_out
    set path $flow_out/$name.odb
    if {![file exists $path]} {
        flow_fail "$path is missing; run the stage before"
    }
    read_corners $extra_libs
    read_db $path
    read_constraints
}

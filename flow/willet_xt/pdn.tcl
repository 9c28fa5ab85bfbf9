# Top level power grid

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves them without one, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Strap widths and pitches
# The four superlayer copies draw 155 of the top's 173 mW. The grid analysis feeds a
# partition at the middle of each of its supply pins, which are full-height M5 straps, so a
# partition's whole current enters along its mid-line. A VDD and VSS pair of M6 straps lies
# on the mid-line of each row of superlayer copies, with the pitch divided from the distance
# between the rows. M7 has two straps of each rail in every 5.4 um, since the deck allows at
# most 0.64 um, and each M9 bump column is four 2 um straps.
set m6_width 0.608
set m6_spacing 0.072
set m7_width 0.544
set m7_pitch 2.7
set m8_width 1.5
set m8_pitch 5.0
set m9_width 2.0
set m9_count 2
set m9_step 6.0
foreach {layer width} [list M6 $m6_width M7 $m7_width M8 $m8_width M9 $m9_width] {
    check_strap_width $layer $width
}

# Find the mid-lines of the superlayer rows
set mid_lines {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "willet_sl"} {
        set box [$inst getBBox]
        lappend mid_lines [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set mid_lines [lsort -real -unique $mid_lines]
if {[llength $mid_lines] != 2} {
    flow_fail "pdn: expected two rows of superlayer copies, found mid-lines at $mid_lines"
}
lassign $mid_lines south_mid north_mid
set m6_steps [expr {round(($north_mid - $south_mid) / 5.4)}]
set m6_pitch [expr {round(($north_mid - $south_mid) / $m6_steps / 0.004) * 0.004}]
set pair_half [expr {($m6_width + $m6_spacing) / 2}]
set m6_offset [expr {fmod($south_mid - $core_margin - $pair_half, $m6_pitch)}]
flow_step [format "pdn: M6 pairs every %.3f um on the mid-lines at %.3f and %.3f um" $m6_pitch $south_mid $north_mid]

# Rails, channel straps and the mesh
# M5 to M7 carry the supply down to the top's own rows and the partitions; M8 and M9 form the
# mesh that the bumps feed. VDD and VSS bump columns on M9 stand 25 um apart, so each rail has
# a column every 50 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset 5.0
for {set strap 0} {$strap < $m9_count} {incr strap} {
    set center [expr {13.0 + ($strap - ($m9_count - 1) / 2.0) * $m9_step}]
    add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] \
        -pitch $bump_pitch -offset [expr {$center - $m9_width / 2}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the vias above M6 as the rule deck asks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M5 straps from the M6 straps above them
define_pdn_grid -name partitions -macro -cells {willet_sl willet_ingest} -halo {1.08 0.54}
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

# Check that a pair lies on each mid-line
# Each rail's strap must come within half the pair of the mid-line.
foreach mid $mid_lines {
    foreach net {VDD VSS} {
        set nearest ""
        foreach swire [[[block] findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
                    continue
                }
                set distance [expr {abs([microns [expr {([$wire yMin] + [$wire yMax]) / 2}]] - $mid)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
        }
        if {$nearest eq "" || $nearest > $pair_half + 0.02} {
            flow_fail "pdn: no $net M6 strap within $pair_half um of the mid-line at $mid um"
        }
    }
}

# Record the bump sites on the M9 columns for the grid analysis
# Each bump is a 12 um pad over the two straps of its column, drawn as three points along
# each strap, since a single point crowds the whole current of a bump into the strap beneath
# it; the analysis takes a point only on a wire of its net. VDD bumps sit at a quarter of the
# pitch and VSS bumps at three quarters, so the two rails form a checkerboard, and a bump whose
# pad would cross the die's edge is left out.
set bump_pad 12.0
set bump_offsets {-4.0 0.0 4.0}
set sources [open $flow_out/power_sources.toml w]
puts $sources "# Bump sites of the top, written by the top's power grid script"
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set spans {}
    foreach swire [[[block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend spans [list [microns [$wire xMin]] [microns [$wire xMax]] [microns [$wire yMin]] [microns [$wire yMax]]]
            }
        }
    }
    set spans [lsort -real -index 0 [lsort -unique $spans]]
    set columns {}
    set group {}
    foreach span $spans {
        if {[llength $group] > 0 && [lindex $span 0] - [lindex $group end 1] > $m9_step} {
            lappend columns $group
            set group {}
        }
        lappend group $span
    }
    lappend columns $group
    set sites {}
    set bumps 0
    foreach column $columns {
        set first [expr {$net eq "VDD" ? $bump_pitch / 4 : 3 * $bump_pitch / 4}]
        for {set y $first} {$y + $bump_pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            set points 0
            foreach span $column {
                lassign $span x1 x2 y1 y2
                set x [expr {($x1 + $x2) / 2}]
                foreach dy $bump_offsets {
                    set point_y [expr {$y + $dy}]
                    if {$point_y > $y1 && $point_y < $y2} {
                        lappend sites "\[\"M9\", [um $x], [um $point_y]\]"
                        incr points
                    }
                }
            }
            if {$points == 0} {
                flow_fail "pdn: the $net bump at y $y um has no strap under its pad"
            }
            incr bumps
        }
    }
    puts $sources "sources.$net = \[[join $sites {, }]\]"
    flow_step "pdn: $bumps bumps on $net in [llength $columns] columns, [llength $sites] feed points"
}
close $sources

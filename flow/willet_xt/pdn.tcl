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

# Rails, channel straps and the mesh
# M5 to M7 carry the supply down to the top's own rows and the partitions; M8 and M9 form the
# mesh that the bumps feed. VDD and VSS straps on M9 stand 25 um apart, so each rail has a
# strap under a column of bumps every 50 um. The sign-off reads M6 to M9 at about 0.4 ohm a
# square, far above the platform's values, so the straps are wide and dense: M8 is 1.5 um
# every 5 um, the closest that the 1 um spacing of wide M8 allows.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 2.124 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 1.088 -spacing 1.612 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 12.0 -spacing [expr {$bump_pitch / 2 - 12.0}] -pitch $bump_pitch -offset 7.0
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

# Record the bump sites on the M9 straps for the grid analysis
# Each bump is taken as a 12 um pad over its strap, drawn as nine points, since a single
# point crowds the whole current of a bump into the strap beneath it.
set bump_points {-4.0 0.0 4.0}
set sources [open $flow_out/power_sources.toml w]
puts $sources "# Bump sites of the top, written by the top's power grid script"
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set sites {}
    foreach swire [[[block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            set low [expr {[microns [$wire yMin]] + 0.8}]
            set high [expr {[microns [$wire yMax]] - 0.8}]
            set first [expr {$net eq "VDD" ? $bump_pitch / 4 : 3 * $bump_pitch / 4}]
            for {set y $first} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
                foreach dx $bump_points {
                    foreach dy $bump_points {
                        set point_y [expr {min(max($y + $dy, $low), $high)}]
                        lappend sites "\[\"M9\", [um [expr {$x + $dx}]], [um $point_y]\]"
                    }
                }
            }
        }
    }
    puts $sources "sources.$net = \[[join $sites {, }]\]"
    flow_step "pdn: [expr {[llength $sites] / [llength $bump_points] ** 2}] bumps of [llength $bump_points] by [llength $bump_points] points on $net"
}
close $sources

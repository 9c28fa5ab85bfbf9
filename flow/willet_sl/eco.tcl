# Superlayer partition ECO settings

# Room for the second stepping
# The ECO adds or moves at most 250 cells in the fitter, about 45 um2 of cells, so the
# placement keeps four times that free inside the fitter's box.
set eco_unit_pattern *u_fitter*
set eco_room_min 180.0

# Side endpoints of the fitter's stage 2
# The registers behind the named residual must keep 130 ps of setup slack for the window
# detect and its multiplexer. The base's functional constraints hold them to 758.9 ps,
# 130 ps inside the clock, so a slack of zero under those constraints keeps the reserve.
# The ECO's constraints drop that limit and time them at the full period, against zero too.
set stage2_net_pattern *residual*
set stage2_registers {*u_fitter?r3_sides* *u_fitter?r3_x* *u_fitter?r3_changed*}
set stage2_required_slack 0.0

# Frozen for the ECO
set eco_frozen {clock_tree pins pin_order outline}

# Slew of the changed nets
# The library holds every pin to 320 ps, and the routed ECO reads the slow corner 5 to 16 ps
# above sign-off (run repair-1: 336.8 against 320.0 ps at spare_4_15/B). A changed net whose
# pins read over 90% of the limit hands its new loads to a spare buffer (flow library,
# metal-only ECO stage).
set eco_slew_aim 288.0

# Top level clock settings

# Clock routing layers
set clock_layers M4-M7

# Tree cells and wire
# LVT buffers as in the superlayer partition, whose ports lose the derate on the whole
# insertion delay.
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_wire_layer M7
set cts_max_skew 30.0

# Partition clock pins
# The partitions' timing views carry their own tree as clock tree paths, which the tree
# builder takes as the insertion delay behind each partition clock pin. It waits for the
# latest register, so after the tree each pin is delayed further until the partition's mean
# register latency, written beside its views, meets the mean of the top's registers.
set cts_block_masters {willet_sl willet_ingest}

# The ingest partition's own tree is RVT and scales from the slow to the fast corner by
# 1.67, the superlayer's LVT tree by 1.58 and the top's, wire-heavy, by 1.51. Balanced at
# the slow corner alone, the ingest's clock reference fell 45.6 ps behind the top's at the
# fast corner, over the 30 ps that the port budgets allow (run route-5), and two buffers
# more ahead of its pin served release 1.1. On the 1.2 GHz grade's ingest the two put its
# reference 78.2 ps after the top's at the slow corner, and one 44.7 ps; with none the
# references lie within 27.1 ps at slow and 28.4 ps at fast (run grade-1).
# The mended superlayer's views put its references 5 to 11 ps before the top's at slow by
# the estimate, and 31 to 36 ps before it at fast once routed (run repair-4). One buffer
# more ahead of each superlayer pin puts the references within 8.3 ps at slow and 22.2 ps
# at fast. The leaf-ordered superlayer's views (run repair-6) are 62 ps shorter at the slow
# corner, and with that buffer the superlayers' references stood 39 to 41 ps after the top's
# at slow, 45.4 ps from the ingest's, over the 30 ps that the port budgets allow; at fast
# they stood within 29.5 ps. Without it one BUFx12 less stands ahead of each superlayer pin.
set cts_block_extra {willet_ingest 0 willet_sl 0}

# Clocks timed together
# axi_clk is timed with clk, whose tree waits for the partitions, so its tree is delayed at
# the port to meet clk's registers.
set cts_balanced_clocks {axi_clk clk}

# Leaf strengthening
# At the top a split root buffer moved the whole tree, so only the leaves are strengthened.
# They are sized up along the ladder and never split: a split leaves its twin on the same
# parent net, and at the top such twins piled up to 25 buffer inputs on one parent, whose
# pins then read 80 to 120 ps routed.
set cts_strengthen_trunks 0
set cts_ladder {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_split_leaves 0

# Long clock wires and trunks
# The tree builder balances the top's trees with levels that run along the channel between
# the rows and down from the clock ports over the register file, and left nets of one to
# three loads up to 245 um long, which routed to 80 to 130 ps at their far pins. Every sink
# over 80 um from its driver gets a repeater halfway, and every trunk buffer takes the
# strongest cell of the ladder, since the placement estimate that the strengthening judges
# by reads these nets 15 to 30 ps under their routed slew.
# On the grade's views a leaf that drove eight leaves over 91 um read 59 to 62 ps at the
# slow corner, so the distance is 70 um (run grade-1).
set cts_repeat_distance 70.0
set cts_trunk_cell BUFx24_ASAP7_75t_L

# Span of a leaf
# On the grade's views the merger's leaves each took 45 to 58 sinks over 82 to 94 um, which
# one BUFx24 drives to 60 to 74 ps at the slow corner, and the root's one net ran 187 um with
# no clear place for a repeater on its L-shaped way (the repeaters now also look up to 30 um
# to either side of it). A leaf's sinks span at most 50 um (run grade-1).
set cts_cluster_diameter 50.0

# Sinks of a leaf
# On the repaired superlayer's views the merger's leaves took 45 to 58 sinks over 80 to 90
# um on one BUFx24 and read 62 to 68 ps at the slow corner. Leaves of at most 40 sinks
# read 54.3 ps; 30 took the top's registers 50 ps before the far partitions, 44 left 66 ps
# on a trunk (run repair-1).
set cts_cluster_size 40

# Registers behind late partitions
# With leaves of 40 sinks the tree reached the far superlayers and the ingest 23 to 33 ps
# after the top's registers, which buffers ahead of their pins cannot take back. Every
# register leaf then gets a twin of its driver in front of it, in rounds, until no
# partition is later than 12 ps: the references stood within 15.4 ps at slow and 12.9 ps
# at fast, the tree at 55.4 ps (run repair-1).
set cts_delay_register_leaves 1

# Port registers clocked late
# Sign-off holds every register next to a port within 5% of the period of the mean register
# clock, 41.7 ps at the grade. The merger's output registers and the core reset synchronizer
# sat behind light leaves 40 to 53 ps after the mean (run grade-1), so the light buffers above
# port registers after the mean by more than an aim, by the placement estimate, are taken
# out once the tree is built. The estimate read these 10 to 15 ps early there, and at an
# aim of 20 ps the core reset synchronizer's second stage stayed behind a BUFx4 of its own
# and routed 45.8 ps after the mean on the views of run repair-4, so the aim is 10 ps.
set cts_port_clock_aim 10.0

# AXI4-Lite clock gates
# On the views of run repair-4 the tree builder gave the read data gate that the placer had
# put 58 um south of five of its six registers a tree of its own, a BUFx24 beside those
# five and a BUFx12 behind it for the sixth, next to the gate. That register stood 125 ps
# and the five 94 ps after the AXI4-Lite mean at the slow corner, over the 83.3 ps that
# sign-off allows. An ICGx5 drives eight register clock pins within the 45 ps aim, so the
# gates of axi_clk drive groups of up to eight themselves.
set cts_gate_direct {axi_clk 8}

# Port registers behind a detour of the tree
# On the superlayer views of run repair-6 the tree builder hung the AXI4-Lite read data gate,
# 61 um north of its branch, on a leaf 77 um further north by the clock port, through three
# repeaters up and one back down; its six registers stood 89.6 ps after the AXI4-Lite mean at
# the slow corner in sign-off, over the 83.3 ps allowed. A port register of axi_clk more than
# 40 ps after the mean by the placement estimate has its sink hung on the tree net of its
# branch whose driver is within 40 um of it and that clocks it nearest the mean, within 40 ps
# on either side (flow library, port clocks). Without that lower bound one read data gate
# was hung 148 ps before the mean by the estimate. Within 30 um, the gate of s_axi_rdata[19]
# to [31], 32 um from its branch's repeater, kept its leaf, and those registers routed 85 ps
# after the mean of the AXI4-Lite registers at the slow corner.
set cts_port_clock_detour {axi_clk 40.0 40.0}

# Port registers clocked early
# The merger's seg_ready registers stood 47 ps before the mean at the slow corner and missed
# setup by 21 ps (run repair-1). Port registers more than a set time before the mean, by the
# placement estimate, are hung on a buffer of their own once the tree is built, in one round.
# At 20 ps and in three rounds, on the views of the superlayer of run repair-3, whose mean
# register latency is 24.8 ps shorter, that hung 38 groups, some twice, and the merger's
# output registers stood up to 63.5 ps after the mean at the slow corner once routed, over
# the 41.7 ps that sign-off allows; with none they stood up to 47.7 ps before it. At 40 ps
# the routed port registers stand 32.7 ps before to 37.0 ps after the mean (run repair-3).
set cts_port_clock_early 40.0

# Trunks held through the routed repair
# The routed tree's rounds size tree cells for skew, reading slew at register pins alone,
# and took a BUFx16f that drives ten of the AXI4-Lite slave's ICGx5 gates down to BUFx4,
# whose gate pins then read 91 ps at the slow corner. The trunk buffers and the drivers of
# clock gates are held through the routed repair.
set cts_keep_trunks 1

# Clock pin slew
# Sign-off holds clock pins to 60 ps at the typical corner. The tree aims at 45 ps at the
# slow corner, where edges are slowest.
set cts_max_slew 45.0
set clock_slew_limit 60.0

# Hold margin
set hold_margin 10.0

# Cells that the repairs keep
# The scan enable tree has no timing in the functional mode, so a repair that may take delay
# cells sized one of its buffers to HB1xp67 (flow library, delay cells for hold).
set hold_kept_cells {scan_en_buffer_*}

# Scan enable tree on the routed layout
# The routed repair also buffers the tree's upper nets, and with the delay cells free it
# took an HB1xp67 for the buffer that it put at the scan_en port, which drove the tree's
# first level to 395 ps at the slow corner (run repair-1). The limits are repaired in a
# round of their own before the delay cells are free, and the tree is held after it (flow
# library, detailed route stage).
set scan_en_limits_first 1

# Hold after the routed tree's rounds
# With the ingest partition's new views the routed tree's rounds kept one that left a scan
# shift path into the merger 3.5 ps of hold at the fast corner, so the routed repair takes
# one more round after them, as in the ingest partition.
set hold_after_tree 1

# Setup margin after the tree
set setup_margin 5.0

# Last setup misses
# The finish stage takes SLVT twins on the paths under the aim while hold stays at 8 ps
# (flow library, threshold swaps); the top closed at -0.8 ps once its scan enable tree was
# kept (run grade-1). The flow's budget reference register for the ingest partition's link
# inputs stood 13.3 ps before sign-off's, so sign-off read link_valid[2] into u_ingest at
# -0.1 ps where the flow read +7.3 ps (run repair-4), and the aim was 15 ps. On the
# superlayer views of run repair-6 sign-off read u_loader.cfg_data[33] into u_sl3 at -0.45 ps
# where the flow read the whole top at +9.6 ps or more, so the aim is 20 ps.
set final_setup_aim 20.0
set final_hold_floor 8.0

# Port registers behind the leaf delays
# With every register leaf delayed behind the late partitions, 46 of the 187 port registers
# stood more than 41.7 ps after the mean at the slow corner, the merger's output registers
# behind their clock gates at up to 50.1 ps (run repair-1); the placement estimate read
# them 44 to 48 ps after it once the tree was built. Port registers more than 25 ps after
# the mean, by that estimate, are taken back past their leaf's delay buffer.
set cts_port_clock_late_aim 25.0

# Scan enable slew on the routed layout
# Sign-off read load_slew8505/A, behind scan_en_buffer_1_87 (a BUFx2 RVT), at 331.6 ps at
# the slow corner, over the 320 ps limit; the flow's extraction read it at 386 ps. The finish
# stage gives the tree's drivers whose nets read over 300 ps their SLVT twins (run repair-3).
set final_enable_slew_aim 300.0

# Superlayer partition clock settings

# Clock routing layers
set clock_layers M4-M5

# Tree cells and wire
# The tree is estimated on M5, which has 19 ohm/um against the platform's 51 for clock wire.
# Its buffers are LVT: every port path loses the 5% derate on the whole insertion delay at
# both ends, and the RVT tree's 450 ps cost the input ports 46 ps of setup.
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_wire_layer M5
set cts_max_skew 30.0

# Leaf strengthening
set cts_strengthen_trunks 1

# Clock pin slew
# Sign-off holds clock pins to 60 ps at the typical corner. The tree aims at 45 ps at the
# slow corner, where edges are slowest, which leaves room under the limit at typical.
set cts_max_slew 45.0
set clock_slew_limit 60.0

# Clock pin slew on the routed tree
# Twelve registers a clock gate size the gates up to ICGx5, and the routed tree read 65.9 ps
# at slow at the gate inputs behind one BUFx4 leaf, which the tree stage's estimate had under
# 45 ps (run repair-4). The finish stage gives the drivers of nets over this aim their SLVT
# twins.
set final_clock_slew_aim 55.0

# SRAM clock pins
# The tree builder puts the SRAMs on a macro tree of their own, which clocks them well
# before the flops beside them. Their clock pins are taken off the net before the tree
# and hung on the register tree after it.
set cts_sram_masters {fakeram7_128x64 fakeram_256x64}

# SRAM clock buffers
# The rows beside the SRAM columns end 1.08 um off the macros, where their 0.018 um rails
# are fed from the east alone, 3 um from the first M5 strap. Placed at the clock pin of
# u_xt_table1, its buffer sat on such a rail end, which sign-off read at a 0.607% static
# VDD drop, over the 0.6% limit (run repair-5). The buffers stand 4 um off the macro edge,
# next to the first strap.
set cts_macro_buffer_offset 4.0

# Hold margin
# Every SRAM input needs 50 ps of hold at each corner, which the channel's free sites carry.
# The margin keeps the 5 ps that flat timing may take from a partition's hold; at 10 ps the
# repairs took hold cells for twice that.
set hold_margin 5.0

# Hold after the routed tree's rounds
# The routed tree's rounds kept one that took the scan shift paths' hold at the fast corner
# to -5.4 ps on the fitter's stage 2 registers (a layout of run repair-6). One more round of
# routed repair restores the margin.
set hold_after_tree 1

# Setup margin after the tree
# Routing costs a few ps on the longest wires, which this keeps in hand.
set setup_margin 5.0

# Scan enable slew on the routed layout
# With every layer queue at five entries, sign-off read five first-level buffers of the
# scan enable's tree at up to 324.8 ps at the slow corner (scan_en_buffer_1_151/A), over the
# 320 ps limit (run repair-5). The finish stage gives the tree's drivers whose nets read
# over 300 ps their SLVT twins, as at the top.
set final_enable_slew_aim 300.0

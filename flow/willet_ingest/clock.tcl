# Ingest partition clock settings

# Clock routing layers
set clock_layers M4-M5

# Tree cells and wire
# LVT buffers, as in the superlayer partition and the top. The RVT tree's 354 ps at slow
# fell to 194 ps at fast, faster than the top's tree, so once the repaired superlayer put
# the top's registers later the ingest's clock reference stood 43 to 48 ps before the top's
# at the fast corner. With LVT buffers it takes 293 ps at slow and 176 ps at fast, and the
# levels' references stay within 11 ps at both corners (run repair-1).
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

# Hold margin
set hold_margin 10.0

# Hold after the routed tree's rounds
# The routed tree's rounds kept one that took the scan shift paths' hold at the fast corner
# from 11.7 ps to 3.4 ps, and sign-off read 2.2 ps there (run route-4), under the 5 ps that a
# partition keeps for flat timing. One more round of routed repair restores the margin.
set hold_after_tree 1

# Setup margin after the tree
# Routing costs a few ps on the longest wires, which this keeps in hand.
set setup_margin 5.0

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

# Clocks timed together
# axi_clk is timed with clk, whose tree waits for the partitions, so its tree is delayed at
# the port to meet clk's registers.
set cts_balanced_clocks {axi_clk clk}

# Leaf strengthening
# At the top a split root buffer moved the whole tree, so only the leaves are strengthened.
set cts_strengthen_trunks 0

# Clock pin slew
# Sign-off holds clock pins to 60 ps at the typical corner. The tree aims at 45 ps at the
# slow corner, where edges are slowest.
set cts_max_slew 45.0
set clock_slew_limit 60.0

# Hold margin
set hold_margin 10.0

# Setup margin after the tree
set setup_margin 5.0

# Superlayer partition clock settings

# Clock routing layers
set clock_layers M4-M5

# Tree cells and wire
# The tree is estimated on M5, which has 19 ohm/um against the platform's 51 for clock wire.
set cts_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set cts_wire_layer M5
set cts_max_skew 30.0

# SRAM clock pins
# The tree builder puts the SRAMs on a macro tree of their own, which clocks them well
# before the flops beside them. Their clock pins are taken off the net before the tree
# and hung on the register tree after it.
set cts_sram_masters {fakeram7_128x64 fakeram_256x64}

# Hold margin
# Every SRAM input needs 50 ps of hold at each corner, which the channel's free sites carry.
set hold_margin 10.0

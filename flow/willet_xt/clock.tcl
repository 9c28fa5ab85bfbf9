# Top level clock settings

# Clock routing layers
set clock_layers M4-M7

# Tree cells and wire
set cts_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set cts_wire_layer M7
set cts_max_skew 30.0

# Partition clock pins
# The partitions' views carry their own tree latency, so the top's tree balances its
# registers against the mean latency of the placed views, and a view from the routed
# partition replaces that of the placed one before the top is signed off.
set cts_block_masters {willet_sl willet_ingest}

# Hold margin
set hold_margin 10.0

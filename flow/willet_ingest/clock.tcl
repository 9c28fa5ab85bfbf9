# Ingest partition clock settings

# Clock routing layers
set clock_layers M4-M5

# Tree cells and wire
set cts_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set cts_wire_layer M5
set cts_max_skew 30.0

# Hold margin
set hold_margin 10.0

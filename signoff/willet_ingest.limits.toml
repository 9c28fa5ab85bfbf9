# willet-xt ingest partition, from the specification's targets
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Outline from the specification's 54% utilization
[[goal]]
figure = "die_area_um2"
max = 11000

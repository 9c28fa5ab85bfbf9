# willet-xt superlayer partition, from the specification's targets
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x64 = 1.8
fakeram7_128x64 = 1.1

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

# Outline from the specification's 52% utilization
[[goal]]
figure = "die_area_um2"
max = 22710

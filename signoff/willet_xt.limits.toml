# willet-xt top level, from the specification's targets
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["seg_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]

[[goal]]
figure = "bench_sl_hits_per_cycle"
min = 2.0

[[goal]]
figure = "bench_sl_cycles_per_segment"
max = 3.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 48

[[goal]]
figure = "bench_mismatches"
max = 0

# Outline from the specification's utilizations (superlayer 52%, ingest 54%)
[[goal]]
figure = "die_area_um2"
max = 131400

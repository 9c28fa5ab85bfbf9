# willet_ingest sign-off
include = "signoff/willet_ingest.limits.toml"
design = "designs/willet_ingest.json"

[files]
synth = "build/willet_ingest/synth/willet_ingest.v"
def = "build/willet_ingest/pnr/6_final.def"
gds = "build/willet_ingest/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/willet_ingest.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/willet_ingest.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are added in the layout, and scan_en is low outside shift"

# Port budgets from the top's floorplan (willet-xt constraints, Partition budgets)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.620]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["rst_n", "hit_*", "cfg_*", "stat_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.572]
output_ns = [0.0, 0.572]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[allow]]
what = "unread_input"
names = ["cfg_data[32]", "cfg_data[33]", "cfg_data[34]", "cfg_data[35]", "cfg_data[36]", "cfg_data[37]", "cfg_data[38]", "cfg_data[39]", "cfg_data[40]", "cfg_data[41]", "cfg_data[42]", "cfg_data[43]", "cfg_data[44]", "cfg_data[45]", "cfg_data[46]", "cfg_data[47]", "cfg_data[48]", "cfg_data[49]", "cfg_data[50]", "cfg_data[51]", "cfg_data[52]", "cfg_data[53]", "cfg_data[54]", "cfg_data[55]", "cfg_data[56]", "cfg_data[57]", "cfg_data[58]", "cfg_data[59]", "cfg_data[60]", "cfg_data[61]", "cfg_data[62]", "cfg_data[63]"]
reason = "the configuration bus is one 64-bit bus to every partition, sized for the superlayer tables' words, and the ingest partition's own registers take only its lower 32 bits"

# willet_sl sign-off
include = ["signoff/willet_sl.limits.toml", "signoff/variants/willet_sl.$variant.toml"]
name = "willet_sl-$variant"
design = "$design"

# The eco variant reads the patched RTL, constraints and synthesis in build/eco and the
# ECO layout in build/willet_sl/eco (make signoff-run-eco-willet_sl):
#   -D variant=eco -D design=build/eco/willet_sl.json -D constraints=build/eco/constraints
#   -D synth=build/eco/synth -D build=build/willet_sl/eco
[vars]
variant = "base"
design = "designs/willet_sl.json"
constraints = "constraints"
synth = "build/willet_sl/synth"
build = "build/willet_sl"

[files]
synth = "$synth/willet_sl.v"
def = "$build/pnr/6_final.def"
gds = "$build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["$constraints/willet_sl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/willet_sl.shift.sdc"]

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
name = ["rst_n", "hit_*", "seg_*", "cfg_*", "stat_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.572]
output_ns = [0.0, 0.572]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[coverage.exclude]]
module = "sl_carry_save_tree"
text = ["count <= OUTPUT_ROWS", "count / 3 < count - OUTPUT_ROWS"]
reason = "groups_of is a constant function of the ROWS and OUTPUT_ROWS parameters, which the simulator also evaluates at run time with the same arguments in every cycle, so the arms that the fitter's tree sizes never select are reached by no input"

# willet_xt sign-off
# The bump sites come from the top's power grid script, and rebuilt holds the copy to it
include = ["signoff/willet_xt.limits.toml", "signoff/bumps/willet_xt.toml"]
name = "willet_xt-$variant"
design = "$design"
related_clocks = [["clk", "axi_clk"]]

# The eco variant reads the patched superlayer RTL in build/eco and the ECO superlayer's
# views in build/willet_sl/eco, and the top's own layout is unchanged. Its GDS is the top's
# merged again with the ECO superlayer's (make signoff-run-eco-willet_xt):
#   -D variant=eco -D design=build/eco/willet_xt.json -D sl_build=build/willet_sl/eco
#   -D top_gds=build/willet_xt/eco/6_final.gds
[vars]
variant = "base"
design = "designs/willet_xt.json"
sl_build = "build/willet_sl"
top_gds = "build/willet_xt/pnr/6_final.gds"

[files]
synth = "build/willet_xt/synth/willet_xt.v"
def = "build/willet_xt/pnr/6_final.def"
gds = "$top_gds"

[[rebuilt]]
committed = "signoff/bumps/willet_xt.toml"
built = "build/willet_xt/pnr/power_sources.toml"

[[mode]]
name = "func"
sdc = ["constraints/willet_xt.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/willet_xt.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "willet_sl"
lef = "$sl_build/pnr/willet_sl.lef"
gds = "$sl_build/pnr/6_final.gds"
lib = { slow = "$sl_build/pnr/willet_sl_slow.lib", typical = "$sl_build/pnr/willet_sl_typical.lib", fast = "$sl_build/pnr/willet_sl_fast.lib" }

[[macro]]
name = "willet_ingest"
lef = "build/willet_ingest/pnr/willet_ingest.lef"
gds = "build/willet_ingest/pnr/6_final.gds"
lib = { slow = "build/willet_ingest/pnr/willet_ingest_slow.lib", typical = "build/willet_ingest/pnr/willet_ingest_typical.lib", fast = "build/willet_ingest/pnr/willet_ingest_fast.lib" }

# Port budgets beside the specification's
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are added in the layout, and scan_en is low outside shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is an outside pin that clears its synchronizer on clk at once, which releases on the second edge of clk; the AXI4-Lite slave samples the first stage of the synchronous copy on axi_clk as a timed path"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
reason = "the AXI4-Lite reset is an outside pin that clears its synchronizer at once, which releases on the second edge of axi_clk"

[[coverage.exclude]]
module = "sl_carry_save_tree"
text = ["count <= OUTPUT_ROWS", "count / 3 < count - OUTPUT_ROWS"]
reason = "groups_of is a constant function of the ROWS and OUTPUT_ROWS parameters, which the simulator also evaluates at run time with the same arguments in every cycle, so the arms that the fitter's tree sizes never select are reached by no input"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the AXI4-Lite slave ignores the protection bits, as the interface guide states"

# The scan_en case raises scan_en in mid-traffic, which on a netlist with scan flops shifts
# the chains, so it runs on the RTL alone, for coverage and mutants. Both revisions expect
# the same transfers in it, so one run serves both variants.
[[extra_bench]]
top = "willet_xt_tb"
files = ["tb/willet_xt_tb.sv"]
plusargs = ["+test=scan_tables"]

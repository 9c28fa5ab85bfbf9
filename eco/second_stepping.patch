# Second stepping: keep the previous side near the wire
--- a/rtl/sl/sl_fitter.v
+++ b/rtl/sl/sl_fitter.v
@@ -183,6 +183,8 @@
         wire [18:0] xl;
         wire [18:0] xr;
         wire [12:0] hd;
+        wire        right_nearer;
+        wire        near_wire;
 
         assign position = r2_fixed[HITS_LSB + 42*layer + 24 +: 18];
         assign left = r2_fixed[HITS_LSB + 42*layer + 12 +: 12];
@@ -195,7 +197,11 @@
 
         // Pick the side from the residual to the wire
         assign residual[21*layer +: 21] = {r2_prediction[20*layer + 19], r2_prediction[20*layer +: 20]} - {{3{position[17]}}, position};
-        assign sides[layer] = r2_mask[layer] & ($signed({residual[21*layer +: 21], 1'b0}) >= $signed({{9{hd[12]}}, hd}));
+        assign right_nearer = $signed({residual[21*layer +: 21], 1'b0}) >= $signed({{9{hd[12]}}, hd});
+
+        // Keep the previous side strictly within 16 units of the wire
+        assign near_wire = ($signed(residual[21*layer +: 21]) > -21'sd16) & ($signed(residual[21*layer +: 21]) < 21'sd16);
+        assign sides[layer] = r2_mask[layer] & (near_wire ? old_sides[layer] : right_nearer);
         assign selected[19*layer +: 19] = sides[layer] ? xr : xl;
     end
 endgenerate
--- a/constraints/willet_sl.func.sdc
+++ b/constraints/willet_sl.func.sdc
@@ -47,10 +47,6 @@
 set_output_delay {*}$core -max 572 $outputs
 set_output_delay {*}$core -min 0 $outputs
 
-# Stage 2 reserve of the fitter ring
-# Every register that stage 2 loads from the side decision (sides, selected
-# positions, changed flag) keeps 130 ps of setup slack against the clock, so
-# that the second stepping's window detect and multiplexer fit there without
-# touching the clock tree or the ring's six cycles.
-set stage2_endpoints [get_cells -hierarchical {*r3_sides* *r3_x* *r3_changed*}]
-set_max_delay [expr {$::clk_period - 130}] -to $stage2_endpoints
+# Stage 2 of the fitter ring
+# The second stepping spends the stage 2 reserve on its window detect and
+# multiplexer, so its stage 2 endpoints are timed at the full period.

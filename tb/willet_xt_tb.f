tb/willet_xt_tb.sv
-y rtl/top
-y rtl/ingest
-y rtl/sl
-y tb/macros
+libext+.v+.sv

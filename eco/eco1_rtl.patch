--- a/rtl/tpe_ahb_slave.sv
+++ b/rtl/tpe_ahb_slave.sv
@@ -34,7 +34,7 @@
   input  logic                  resync
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5450_4500;
+  localparam logic [31:0] ID_VALUE = 32'h5450_4501;
   localparam int          ENGINE   = NUM_SLICES;
 
   // ==========================================================================
--- a/rtl/tpe_slice_scoreboard.sv
+++ b/rtl/tpe_slice_scoreboard.sv
@@ -393,8 +393,8 @@
   assign opens       = !field_error && (is_idle || gen_newer);
   assign aborts      = !field_error && is_open && gen_newer;
   assign adds        = !field_error && is_open && gen_equal && !bit_set;
-  assign duplicate   = !field_error && is_open && gen_equal && bit_set;
-  assign stale       = !field_error && !is_idle && !gen_newer && !(is_open && gen_equal);
+  assign duplicate   = !field_error && ((is_open && gen_equal && bit_set) || (is_done && gen_equal));
+  assign stale       = !field_error && !is_idle && !gen_newer && !gen_equal;
   assign completes   = (opens && single_packet) || (adds && last_packet);
   assign write_back  = opens || adds;
 

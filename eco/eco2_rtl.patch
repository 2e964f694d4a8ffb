--- a/rtl/tpe_ahb_slave.sv
+++ b/rtl/tpe_ahb_slave.sv
@@ -35,7 +35,7 @@
 );
 
   localparam logic [23:0] ID_NAME  = 24'h54_5045;
-  localparam logic [7:0]  REVISION = 8'h02;
+  localparam logic [7:0]  REVISION = 8'h03;
   localparam int          ENGINE   = NUM_SLICES;
 
   // ==========================================================================
--- a/rtl/tpe_io_south.sv
+++ b/rtl/tpe_io_south.sv
@@ -138,7 +138,7 @@
     end else begin
       arr_taken  <= arr_valid && arr_ready;
       post_taken <= post_valid && post_ready;
-      cpl_sent   <= cpl_valid && cpl_ready;
+      cpl_sent   <= cpl_valid && cpl_ready && !cpl_fields[CPL_ABORT_BIT];
       rel_sent   <= rel_valid && rel_ready;
     end
   end
--- a/rtl/tpe_slice_scoreboard.sv
+++ b/rtl/tpe_slice_scoreboard.sv
@@ -389,7 +389,7 @@
   logic stale;
   logic completes;
 
-  assign field_error = r_bad || (is_open && gen_equal && fields_differ);
+  assign field_error = r_bad || ((is_open || is_done) && gen_equal && fields_differ);
   assign opens       = !field_error && (is_idle || gen_newer);
   assign aborts      = !field_error && is_open && gen_newer;
   assign adds        = !field_error && is_open && gen_equal && !bit_set;

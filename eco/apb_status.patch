diff -ru a/rtl/dpc_apb.sv b/rtl/dpc_apb.sv
--- a/rtl/dpc_apb.sv
+++ b/rtl/dpc_apb.sv
@@ -59,7 +59,7 @@
   logic        write_refused;
   logic        write_ok;
   logic        access;
-  logic [8:0]  kernel_sum;
+  logic [10:0] kernel_sum;          // up to 2*255 + 2*255 + 255
 
   // CLOCK AND RESET
   dpc_clock_mux u_clock_mux (
@@ -81,28 +81,27 @@
   end
 
   // CROSSINGS FROM THE CORE
-  dpc_sync u_sync_ack (
+  // apb_rst_n does not reset the core, so no view of a core level may
+  // restart with it: these synchronizers have no reset, and from the first
+  // access after an APB reset they show the levels as the core holds them.
+  dpc_sync_norst u_sync_ack (
     .clk      (clk),
-    .rst_n    (rst_n),
     .async_in (start_ack),
     .sync_out (ack_seen)
   );
 
-  dpc_sync u_sync_done (
+  dpc_sync_norst u_sync_done (
     .clk      (clk),
-    .rst_n    (rst_n),
     .async_in (swath_done),
     .sync_out (done_seen)
   );
 
-  dpc_sync u_sync_core_reset (
+  dpc_sync_norst u_sync_core_reset (
     .clk      (clk),
-    .rst_n    (rst_n),
     .async_in (!core_rst_n),
     .sync_out (core_in_reset)
   );
 
-  // The running level must outlive an APB reset, so its synchronizer has none.
   dpc_sync_norst u_sync_running (
     .clk      (clk),
     .async_in (swath_running),
@@ -112,7 +111,7 @@
   // DECODE
   assign word        = paddr[11:2];
   assign status_busy = busy || running_seen;
-  assign kernel_sum  = {pwdata[7:0], 1'b0} + {pwdata[15:8], 1'b0} + {1'b0, pwdata[23:16]};
+  assign kernel_sum  = {2'd0, pwdata[7:0], 1'b0} + {2'd0, pwdata[15:8], 1'b0} + {3'd0, pwdata[23:16]};
 
   assign completion    = done_seen && !done_ack && busy;
   assign start_allowed = !status_busy && !start_req && !ack_seen && !done_seen && !done_ack && !core_in_reset;
@@ -131,7 +130,7 @@
       end
       ADDR_KERNEL: begin
         read_value    = {8'd0, kernel_k2, kernel_k1, kernel_k0};
-        write_refused = status_busy || kernel_sum != 9'd256;
+        write_refused = status_busy || kernel_sum != 11'd256;
       end
       ADDR_GAIN: begin
         read_value    = {26'd0, gain};

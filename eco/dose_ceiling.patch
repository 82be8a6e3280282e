diff -ru a/rtl/dpc_apb.sv b/rtl/dpc_apb.sv
--- a/rtl/dpc_apb.sv
+++ b/rtl/dpc_apb.sv
@@ -26,7 +26,8 @@
   output logic [5:0]  gain,
   output logic [7:0]  level,
   output logic [1:0]  passes,
-  output logic [15:0] bands
+  output logic [15:0] bands,
+  output logic [7:0]  dose_max
 );
 
   localparam logic [9:0] ADDR_CTRL   = 10'h000;
@@ -36,6 +37,7 @@
   localparam logic [9:0] ADDR_LEVEL  = 10'h004;
   localparam logic [9:0] ADDR_PASSES = 10'h005;
   localparam logic [9:0] ADDR_BANDS  = 10'h006;
+  localparam logic [9:0] ADDR_DOSE_MAX = 10'h007;
 
   logic        clk;
   logic        rst_n;
@@ -147,6 +149,10 @@
         read_value    = {16'd0, bands};
         write_refused = status_busy || pwdata[15:0] == 16'd0;
       end
+      ADDR_DOSE_MAX: begin
+        read_value    = {24'd0, dose_max};
+        write_refused = status_busy;
+      end
       default: begin
         mapped = 1'b0;
       end
@@ -182,6 +188,7 @@
       level     <= 8'hC8;
       passes    <= 2'd3;
       bands     <= 16'd1;
+      dose_max  <= 8'hFF;
     end else if (access && write_ok) begin
       case (word)
         ADDR_KERNEL: begin
@@ -193,6 +200,7 @@
         ADDR_LEVEL:  level  <= pwdata[7:0];
         ADDR_PASSES: passes <= pwdata[1:0];
         ADDR_BANDS:  bands  <= pwdata[15:0];
+        ADDR_DOSE_MAX: dose_max <= pwdata[7:0];
         default: ;
       endcase
     end
@@ -255,6 +263,6 @@
   // write and no reset may change it then. A reset taken straight from rst_n
   // would clear it in the same edge as the request and fail here.
   configuration_held : assert property (@(posedge clk)
-    $past(start_req) |-> $stable({kernel_k0, kernel_k1, kernel_k2, gain, level, passes, bands}));
+    $past(start_req) |-> $stable({kernel_k0, kernel_k1, kernel_k2, gain, level, passes, bands, dose_max}));
 
 endmodule
diff -ru a/rtl/dpc_output.sv b/rtl/dpc_output.sv
--- a/rtl/dpc_output.sv
+++ b/rtl/dpc_output.sv
@@ -6,6 +6,7 @@
   input  logic         enable,          // swath running or reset
   input  logic         scan_mode,
   input  logic         row_issue,       // output read issued by the sequencer
+  input  logic [7:0]   dose_max,        // ceiling, held for the swath
   input  logic [127:0] arrive [6],      // east spine, column k
   output logic         buffer_free,
   output logic         row_sent,
@@ -29,6 +30,7 @@
   logic [47:0] beat_select;             // one-hot, buffer 1 beats above 23
   logic        last_beat;
   logic [63:0] beat_data;
+  logic [63:0] capped_data;
   logic        out_valid;
   logic        out_last;
   logic        skid_valid;
@@ -129,16 +131,25 @@
     end
   end
 
+  // CEILING
+  // Each dose is capped as its beat leaves the row buffers, ahead of the port
+  // stage, so that the paths from dose_ready gain no logic.
+  always_comb begin
+    for (int d = 0; d < 8; d++) begin
+      capped_data[8 * d +: 8] = beat_data[8 * d +: 8] > dose_max ? dose_max : beat_data[8 * d +: 8];
+    end
+  end
+
   always_ff @(posedge output_clk) begin
     if (move)
-      skid_data <= beat_data;
+      skid_data <= capped_data;
   end
 
   always_ff @(posedge output_clk) begin
     if (take && skid_valid)
       dose_data <= skid_data;
     else if (take && move)
-      dose_data <= beat_data;
+      dose_data <= capped_data;
   end
 
   assign buffer_free = allocated != 2'd2;
diff -ru a/rtl/dpc_seq.sv b/rtl/dpc_seq.sv
--- a/rtl/dpc_seq.sv
+++ b/rtl/dpc_seq.sv
@@ -19,11 +19,13 @@
   input  logic [7:0]  apb_level,
   input  logic [1:0]  apb_passes,
   input  logic [15:0] apb_bands,
+  input  logic [7:0]  apb_dose_max,
   output logic [7:0]  cfg_k0,
   output logic [7:0]  cfg_k1,
   output logic [7:0]  cfg_k2,
   output logic [5:0]  cfg_gain,
   output logic [7:0]  cfg_level,
+  output logic [7:0]  cfg_dose_max,
   // clock enables
   output logic        datapath_enable,
   output logic        tile_clk_en,
@@ -180,6 +182,7 @@
       cfg_k2     <= apb_k2;
       cfg_gain   <= apb_gain;
       cfg_level  <= apb_level;
+      cfg_dose_max <= apb_dose_max;
       passes     <= apb_passes;
       rows_total <= {apb_bands, 6'd0};
     end
diff -ru a/rtl/dpc_top.sv b/rtl/dpc_top.sv
--- a/rtl/dpc_top.sv
+++ b/rtl/dpc_top.sv
@@ -48,11 +48,13 @@
   logic [7:0]   apb_level;
   logic [1:0]   apb_passes;
   logic [15:0]  apb_bands;
+  logic [7:0]   apb_dose_max;
   logic [7:0]   cfg_k0;
   logic [7:0]   cfg_k1;
   logic [7:0]   cfg_k2;
   logic [5:0]   cfg_gain;
   logic [7:0]   cfg_level;
+  logic [7:0]   cfg_dose_max;
 
   // sequencer to units
   logic         swath_start;
@@ -135,7 +137,8 @@
     .gain          (apb_gain),
     .level         (apb_level),
     .passes        (apb_passes),
-    .bands         (apb_bands)
+    .bands         (apb_bands),
+    .dose_max      (apb_dose_max)
   );
 
   // SEQUENCER
@@ -155,11 +158,13 @@
     .apb_level       (apb_level),
     .apb_passes      (apb_passes),
     .apb_bands       (apb_bands),
+    .apb_dose_max    (apb_dose_max),
     .cfg_k0          (cfg_k0),
     .cfg_k1          (cfg_k1),
     .cfg_k2          (cfg_k2),
     .cfg_gain        (cfg_gain),
     .cfg_level       (cfg_level),
+    .cfg_dose_max    (cfg_dose_max),
     .datapath_enable (datapath_enable),
     .tile_clk_en     (tile_clk_en),
     .swath_start     (swath_start),
@@ -258,6 +263,7 @@
     .enable      (datapath_enable),
     .scan_mode   (scan_mode),
     .row_issue   (row_issue),
+    .dose_max    (cfg_dose_max),
     .arrive      (dose_arrive),
     .buffer_free (buffer_free),
     .row_sent    (row_sent),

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
diff -ru a/rtl/dpc_bank.sv b/rtl/dpc_bank.sv
--- a/rtl/dpc_bank.sv
+++ b/rtl/dpc_bank.sv
@@ -1,5 +1,7 @@
 // Plane bank: one register file macro with its read capture and write-data select.
-module dpc_bank (
+module dpc_bank #(
+  parameter bit CEILING_FLAGS = 1'b0   // compare the read doses with the ceiling
+) (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        enable,          // swath running or reset
@@ -13,7 +15,9 @@
   input  logic [7:0]  level,
   input  logic [63:0] tile_word,
   input  logic        tile_valid,
-  output logic [63:0] read_word
+  input  logic [7:0]  dose_max,        // ceiling, held for the swath
+  output logic [63:0] read_word,
+  output logic [11:0] dose_flags       // dose p: high nibble above, equal, low nibble above
 );
 
   logic        bank_clk;
@@ -92,6 +96,22 @@
     read_word <= ram_data;
   end
 
+  // CEILING FLAGS
+  // The doses of the spine's last column enter its last hop straight from
+  // these registers, so their compare with the ceiling is made here, in the
+  // cycle of the read, and the spine only selects.
+  if (CEILING_FLAGS) begin : g_ceiling
+    always_ff @(posedge bank_clk) begin
+      for (int p = 0; p < 4; p++) begin
+        dose_flags[3 * p + 2] <= ram_data[16 * p + 4 +: 4] > dose_max[7:4];
+        dose_flags[3 * p + 1] <= ram_data[16 * p + 4 +: 4] == dose_max[7:4];
+        dose_flags[3 * p]     <= ram_data[16 * p +: 4] > dose_max[3:0];
+      end
+    end
+  end else begin : g_no_ceiling
+    assign dose_flags = '0;
+  end
+
   // CHECKS
   a_no_word_collision: assert property (
     @(posedge clk) disable iff (!rst_n)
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
diff -ru a/rtl/dpc_spine_east.sv b/rtl/dpc_spine_east.sv
--- a/rtl/dpc_spine_east.sv
+++ b/rtl/dpc_spine_east.sv
@@ -3,7 +3,9 @@
   input  logic         clk,
   input  logic         enable,
   input  logic         scan_mode,
+  input  logic [7:0]   dose_max,      // ceiling, held for the swath
   input  logic [127:0] capture [6],   // doses of the four banks of column k
+  input  logic [47:0]  capture_flags, // column 5's doses against the ceiling, three flags each
   output logic [127:0] arrive [6]     // column k, 6 - k cycles later
 );
 
@@ -24,14 +26,60 @@
   logic [511:0] hop3;
   logic [639:0] hop4;
   logic [767:0] hop5;
+  logic [639:0] entering;              // doses on their way into hop4
+  logic [767:0] capped;
+  logic [7:0]   ceiling [6];           // copy of dose_max for the doses of column k
+  logic [79:0]  high_above;            // hop4 dose d: high nibble above the ceiling's
+  logic [79:0]  high_equal;            // high nibble equal to the ceiling's
+  logic [79:0]  low_above;             // low nibble above the ceiling's
+
+  // CEILING
+  // A full compare and select takes more than any hop has to spare, so each
+  // dose is compared by nibbles on its way into hop4 and replaced on its way
+  // into hop5. Column 5's doses skip hop4, and their banks compare them. Each
+  // column's doses select against a copy of the ceiling of their own, because
+  // one register can't reach them all in a cycle. The copies follow dose_max
+  // one edge behind, long before the swath's first output read.
+  always_ff @(posedge spine_clk) begin
+    for (int k = 0; k < 6; k++) begin
+      ceiling[k] <= dose_max;
+    end
+  end
+
+  assign entering = {capture[4], hop3};
+
+  always_ff @(posedge spine_clk) begin
+    for (int d = 0; d < 80; d++) begin
+      high_above[d] <= entering[8 * d + 4 +: 4] > ceiling[d / 16][7:4];
+      high_equal[d] <= entering[8 * d + 4 +: 4] == ceiling[d / 16][7:4];
+      low_above[d]  <= entering[8 * d +: 4] > ceiling[d / 16][3:0];
+    end
+  end
+
+  always_comb begin
+    for (int d = 0; d < 80; d++) begin
+      if (high_above[d] || (high_equal[d] && low_above[d])) begin
+        capped[8 * d +: 8] = ceiling[d / 16];
+      end else begin
+        capped[8 * d +: 8] = hop4[8 * d +: 8];
+      end
+    end
+    for (int d = 0; d < 16; d++) begin
+      if (capture_flags[3 * d + 2] || (capture_flags[3 * d + 1] && capture_flags[3 * d])) begin
+        capped[640 + 8 * d +: 8] = ceiling[5];
+      end else begin
+        capped[640 + 8 * d +: 8] = capture[5][8 * d +: 8];
+      end
+    end
+  end
 
   always_ff @(posedge spine_clk) begin
     hop0 <= capture[0];
     hop1 <= {capture[1], hop0};
     hop2 <= {capture[2], hop1};
     hop3 <= {capture[3], hop2};
-    hop4 <= {capture[4], hop3};
-    hop5 <= {capture[5], hop4};
+    hop4 <= entering;
+    hop5 <= capped;
   end
 
   for (genvar j = 0; j < 6; j++) begin : g_arrive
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
@@ -75,10 +77,13 @@
   logic [191:0] refill_targets;
   logic [31:0]  refill_column [6];
   logic [127:0] dose_capture [6];
+  logic [47:0]  dose_capture_flags;   // column 5's doses against the ceiling
   logic [127:0] dose_arrive [6];
 
   // banks and tiles
   logic [63:0]  read_word_a [TILES];
+  logic [11:0]  dose_flags_a [TILES];
+  logic [11:0]  dose_flags_b [TILES];
   logic [63:0]  read_word_b [TILES];
   logic [63:0]  tile_word_a [TILES];
   logic [63:0]  tile_word_b [TILES];
@@ -135,7 +140,8 @@
     .gain          (apb_gain),
     .level         (apb_level),
     .passes        (apb_passes),
-    .bands         (apb_bands)
+    .bands         (apb_bands),
+    .dose_max      (apb_dose_max)
   );
 
   // SEQUENCER
@@ -155,11 +161,13 @@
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
@@ -246,8 +254,10 @@
     .clk       (core_clk),
     .enable    (datapath_enable),
     .scan_mode (scan_mode),
-    .capture   (dose_capture),
-    .arrive    (dose_arrive)
+    .dose_max      (cfg_dose_max),
+    .capture       (dose_capture),
+    .capture_flags (dose_capture_flags),
+    .arrive        (dose_arrive)
   );
 
   // OUTPUT STREAMER
@@ -315,7 +325,9 @@
       .wr_b       (tile_word_b[t])
     );
 
-    dpc_bank u_bank_a (
+    dpc_bank #(
+      .CEILING_FLAGS (COLUMN == 5)
+    ) u_bank_a (
       .clk            (core_clk),
       .rst_n          (rst_n),
       .enable         (datapath_enable),
@@ -329,10 +341,14 @@
       .level          (cfg_level),
       .tile_word      (tile_word_a[t]),
       .tile_valid     (tile_write[t]),
-      .read_word      (read_word_a[t])
+      .dose_max       (cfg_dose_max),
+      .read_word      (read_word_a[t]),
+      .dose_flags     (dose_flags_a[t])
     );
 
-    dpc_bank u_bank_b (
+    dpc_bank #(
+      .CEILING_FLAGS (COLUMN == 5)
+    ) u_bank_b (
       .clk            (core_clk),
       .rst_n          (rst_n),
       .enable         (datapath_enable),
@@ -346,13 +362,19 @@
       .level          (cfg_level),
       .tile_word      (tile_word_b[t]),
       .tile_valid     (tile_write[t]),
-      .read_word      (read_word_b[t])
+      .dose_max       (cfg_dose_max),
+      .read_word      (read_word_b[t]),
+      .dose_flags     (dose_flags_b[t])
     );
 
     // Bank b of a column sends beat 4k + b of the row east.
     for (genvar p = 0; p < 4; p++) begin : g_dose
       assign dose_capture[COLUMN][64 * SIDE + 8 * p +: 8]      = read_word_a[t][16 * p +: 8];
       assign dose_capture[COLUMN][64 * SIDE + 32 + 8 * p +: 8] = read_word_b[t][16 * p +: 8];
+      if (COLUMN == 5) begin : g_flags
+        assign dose_capture_flags[3 * (8 * SIDE + p) +: 3]     = dose_flags_a[t][3 * p +: 3];
+        assign dose_capture_flags[3 * (8 * SIDE + 4 + p) +: 3] = dose_flags_b[t][3 * p +: 3];
+      end
     end
   end
 

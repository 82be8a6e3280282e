diff -ru a/tb/dpc_model_pkg.sv b/tb/dpc_model_pkg.sv
--- a/tb/dpc_model_pkg.sv
+++ b/tb/dpc_model_pkg.sv
@@ -12,6 +12,7 @@
     int level;
     int passes;
     int bands;
+    int ceiling;    // DOSE_MAX
   } dpc_settings_t;
 
   // Register reset values
@@ -24,6 +25,7 @@
     settings.level = 200;
     settings.passes = 3;
     settings.bands = 1;
+    settings.ceiling = 255;
     return settings;
   endfunction
 
@@ -135,19 +137,30 @@
       end
     endfunction
 
-    // Dose sent out for a pixel
+    // Dose sent out for a pixel, capped only on its way out
     function int expected_dose(int row, int column);
-      return dose[row * COLUMNS + column];
+      int value;
+      value = dose[row * COLUMNS + column];
+      return (value > settings.ceiling) ? settings.ceiling : value;
     endfunction
 
     // Dose beat: byte i is column 8 * beat + i
     function logic [63:0] expected_beat(int row, int beat);
       logic [63:0] data;
       for (int i = 0; i < 8; i++)
-        data[8 * i +: 8] = 8'(dose[row * COLUMNS + 8 * beat + i]);
+        data[8 * i +: 8] = 8'(expected_dose(row, 8 * beat + i));
       return data;
     endfunction
 
+    // Last-pass doses above a value in a range of rows
+    function int doses_above(int value, int first_row, int row_count);
+      int count = 0;
+      for (int index = first_row * COLUMNS; index < (first_row + row_count) * COLUMNS; index++)
+        if (dose[index] > value)
+          count++;
+      return count;
+    endfunction
+
   endclass
 
 endpackage
diff -ru a/tb/dpc_tb.sv b/tb/dpc_tb.sv
--- a/tb/dpc_tb.sv
+++ b/tb/dpc_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [11:0] LEVEL = 12'h010;
   localparam logic [11:0] PASSES = 12'h014;
   localparam logic [11:0] BANDS = 12'h018;
+  localparam logic [11:0] DOSE_MAX = 12'h01C;
 
   localparam int BUSY = 0;
   localparam int DONE = 1;
@@ -321,12 +322,17 @@
     return {8'h00, 8'(settings.k2), 8'(settings.k1), 8'(settings.k0)};
   endfunction
 
+  // DOSE_MAX is written only when the ceiling changes, so that runs at the
+  // reset ceiling keep the timing that they had before it existed. Any other
+  // write to it must update registers.
   task automatic configure(dpc_settings_t settings);
     apb_write(KERNEL, kernel_word(settings));
     apb_write(GAIN, 32'(settings.gain));
     apb_write(LEVEL, 32'(settings.level));
     apb_write(PASSES, 32'(settings.passes));
     apb_write(BANDS, 32'(settings.bands));
+    if (settings.ceiling != registers.ceiling)
+      apb_write(DOSE_MAX, 32'(settings.ceiling));
     registers = settings;
   endtask
 
@@ -336,9 +342,11 @@
     expect_register(LEVEL, 32'(settings.level));
     expect_register(PASSES, 32'(settings.passes));
     expect_register(BANDS, 32'(settings.bands));
+    expect_register(DOSE_MAX, 32'(settings.ceiling));
   endtask
 
-  function automatic dpc_settings_t make_settings(int k0, int k1, int k2, int gain, int level, int passes, int bands);
+  function automatic dpc_settings_t make_settings(int k0, int k1, int k2, int gain, int level, int passes, int bands,
+                                                  int ceiling = 255);
     dpc_settings_t settings;
     settings.k0 = k0;
     settings.k1 = k1;
@@ -347,6 +355,7 @@
     settings.level = level;
     settings.passes = passes;
     settings.bands = bands;
+    settings.ceiling = ceiling;
     return settings;
   endfunction
 
@@ -364,6 +373,7 @@
     settings.level = random_range(0, 255);
     settings.passes = random_range(1, 3);
     settings.bands = bands;
+    settings.ceiling = 255;
     return settings;
   endfunction
 
@@ -476,7 +486,8 @@
   function automatic bit same_settings(dpc_settings_t first, dpc_settings_t second);
     return first.k0 == second.k0 && first.k1 == second.k1 && first.k2 == second.k2 &&
            first.gain == second.gain && first.level == second.level &&
-           first.passes == second.passes && first.bands == second.bands;
+           first.passes == second.passes && first.bands == second.bands &&
+           first.ceiling == second.ceiling;
   endfunction
 
   task automatic run_swath(dpc_settings_t settings, bit irq_enable);
@@ -487,6 +498,16 @@
     finish_swath(irq_enable);
   endtask
 
+  // A cap that does nothing must fail, so the rows checked need doses above
+  // the ceiling. At 255 they need doses of 255, so that a ceiling bit stuck at
+  // 0 shows.
+  function automatic void expect_doses_capped(int first_row, int row_count);
+    int value;
+    value = (model.settings.ceiling < 255) ? model.settings.ceiling : 254;
+    if (model.doses_above(value, first_row, row_count) == 0)
+      fail($sformatf("no dose above %0d in rows %0d to %0d", value, first_row, first_row + row_count - 1));
+  endfunction
+
   // RESETS
   function automatic real core_reset_length();
     return (8 * core_period > 60.0) ? 8 * core_period : 60.0;
@@ -668,9 +689,10 @@
     end
   endtask
 
-  // Pass counts, extreme settings and random kernels.
+  // Pass counts, extreme settings, random kernels and dose ceilings.
   task automatic test_passes();
     dpc_settings_t cases[$];
+    int ceilings[5] = '{0, 254, 1, 199, 255};
     cases.push_back(make_settings(0, 1, 254, 63, 255, 1, 1));
     cases.push_back(make_settings(128, 0, 0, 63, 137, 2, 1));
     cases.push_back(make_settings(0, 128, 0, 0, 255, 3, 1));
@@ -689,6 +711,15 @@
       random_image(1, random_range(10, 90));
       run_swath(settings, 1'(swath % 2));
     end
+
+    // Whole swaths at a row of ceilings, each far from the one before
+    foreach (ceilings[i]) begin
+      dpc_settings_t settings;
+      settings = make_settings(16, 64, 96, 63, 200, 3, (ceilings[i] == 1) ? 2 : 1, ceilings[i]);
+      random_image(settings.bands, 30 + 10 * i);
+      run_swath(settings, 1'b0);
+      expect_doses_capped(0, model.rows);
+    end
   endtask
 
   // Uniform fill and band edges over two bands, and a long band count.
@@ -735,7 +766,7 @@
     logic error;
     dpc_settings_t settings;
     dpc_settings_t other;
-    logic [11:0] unmapped[4] = '{12'h01C, 12'h020, 12'h800, 12'hFFC};
+    logic [11:0] unmapped[4] = '{12'h020, 12'h03C, 12'h800, 12'hFFC};
 
     // Reset values and address decoding
     expect_register(CTRL, 32'h0);
@@ -747,7 +778,7 @@
       if (error !== 1'b1 || data !== 32'h0)
         fail($sformatf("unmapped read at %h gives %h with PSLVERR %b", unmapped[i], data, error));
     end
-    apb_write_refused(12'h01C, 32'hFFFF_FFFF);
+    apb_write_refused(12'h020, 32'hFFFF_FFFF);
     apb_write_refused(12'h100, 32'h0000_0001);
 
     // Refused configuration writes
@@ -773,6 +804,14 @@
     expect_register(BANDS, 32'h0000_4000);
     apb_write(BANDS, 32'h0000_BFFF);
     expect_register(BANDS, 32'h0000_BFFF);
+    apb_write(DOSE_MAX, 32'hFFFF_FF5A);
+    expect_register(DOSE_MAX, 32'h0000_005A);
+    apb_write(DOSE_MAX, 32'h0000_01A5);
+    expect_register(12'h01F, 32'h0000_00A5);
+    apb_write(DOSE_MAX, 32'hFFFF_FF00);
+    expect_register(DOSE_MAX, 32'h0000_0000);
+    apb_write(DOSE_MAX, 32'hFFFF_FFFF);
+    expect_register(DOSE_MAX, 32'h0000_00FF);
     apb_write(CTRL, 32'h2);
     expect_register(CTRL, 32'h2);
     apb_write(CTRL, 32'h0);
@@ -844,6 +883,22 @@
     if (irq !== 1'b0)
       fail("irq still high after ABORT was cleared");
     expect_register(CTRL, 32'h2);
+
+    // DOSE_MAX while busy: refused after START and in mid-swath, and every
+    // beat keeps the ceiling sampled at START
+    settings = make_settings(30, 20, 156, 21, 190, 2, 1, 150);
+    configure(settings);
+    random_image(1, 50);
+    prepare_swath(settings);
+    expect_doses_capped(0, BAND_ROWS);
+    start_swath(1'b0);
+    apb_write_refused(DOSE_MAX, 32'h0000_0020);
+    wait_dose_beats(32 * DOSE_BEATS_PER_ROW);
+    apb_write_refused(DOSE_MAX, 32'h0000_00FF);
+    expect_configuration(settings);
+    finish_swath(1'b0);
+    apb_write(DOSE_MAX, 32'h0000_0020);
+    expect_register(DOSE_MAX, 32'h0000_0020);
   endtask
 
   // Core reset in mid-traffic, during START, in idle, and the swath after it.
@@ -997,6 +1052,36 @@
     expect_register(STATUS, 32'h0);
     random_image(1, 70);
     run_swath(default_settings(), 1'b1);
+
+    // A ceiling written before START holds through an APB reset in
+    // mid-swath, which puts DOSE_MAX back to 0xFF. BUSY still reads 1
+    // through the running level, so a write to DOSE_MAX is refused.
+    settings = make_settings(5, 33, 180, 55, 170, 2, 2, 140);
+    configure(settings);
+    random_image(2, 50);
+    prepare_swath(settings);
+    expect_doses_capped(40, 2 * BAND_ROWS - 40);
+    start_swath(1'b0);
+    wait_dose_beats(40 * DOSE_BEATS_PER_ROW);
+    apb_reset_pulse();
+    registers = default_settings();
+    expect_configuration(default_settings());
+    apb_read(STATUS, status);
+    if (status[3:0] !== 4'b0001)
+      fail($sformatf("STATUS after APB reset in a swath is %h", status));
+    apb_write_refused(DOSE_MAX, 32'h0000_0040);
+    expect_register(DOSE_MAX, 32'h0000_00FF);
+    wait_not_busy(status);
+    if (dose_count != dose_beats)
+      fail($sformatf("BUSY fell after %0d of %0d dose beats", dose_count, dose_beats));
+    swath_open = 1'b0;
+    apb_idle(8);
+    expect_register(STATUS, 32'h0);
+
+    // The next START takes the reset ceiling
+    random_image(1, 50);
+    run_swath(default_settings(), 1'b0);
+    expect_doses_capped(0, BAND_ROWS);
   endtask
 
   // Writes START and asserts a reset in the core cycle at an offset from the
@@ -1041,7 +1126,6 @@
     dpc_settings_t settings;
     int aborts = 0;
     int refused = 0;
-    int started = 0;
 
     // Core reset
     random_image(1, 50);
@@ -1064,11 +1148,42 @@
     end
     $display("core reset sweep: %0d aborted, %0d refused", aborts, refused);
 
-    // APB reset. A swath that starts must use the settings written before
-    // it. Its first rows are checked, then a core reset ends it. The APB
-    // reset acts on APB edges, so past the write a step of 7 core cycles
-    // still meets every APB cycle of the handshake.
+    // APB reset, at the reset ceiling and at one below LEVEL
     settings = make_settings(0, 128, 0, 63, 99, 2, 1);
+    apb_reset_sweep(settings);
+    apb_reset_sweep(make_settings(0, 128, 0, 63, 99, 2, 1, 60));
+    expect_doses_capped(0, 3);
+
+    // Both resets together, in every core cycle of the handshake
+    configure(settings);
+    for (int step = -16; step <= 100; step++) begin
+      prepare_swath(settings);
+      start_with_reset(1'b1, 1'b1, step * core_period, accepted);
+      close_swath();
+      wait_core_ready(status);
+      if (status !== 32'h0)
+        fail($sformatf("both resets at %0d cycles from START: STATUS %h", step, status));
+      expect_no_swath(40);
+      if (step == -16)
+        expect_configuration(default_settings());
+      apb_idle(4);
+    end
+    registers = default_settings();
+
+    random_image(1, 50);
+    run_swath(default_settings(), 1'b0);
+  endtask
+
+  // APB reset swept over the START handshake. A swath that starts must use
+  // the settings written before it, its ceiling included. Its first rows are
+  // checked, then a core reset ends it. The APB reset acts on APB edges, so
+  // past the write a step of 7 core cycles still meets every APB cycle of
+  // the handshake.
+  task automatic apb_reset_sweep(dpc_settings_t settings);
+    logic [31:0] status;
+    bit accepted;
+    int started = 0;
+
     for (int step = -16; step <= 112; step += (step < 6) ? 1 : 7) begin
       configure(settings);
       prepare_swath(settings);
@@ -1095,26 +1210,7 @@
       apb_write(STATUS, 32'h6);
       apb_idle(6);
     end
-    $display("APB reset sweep: %0d swaths started", started);
-
-    // Both resets together, in every core cycle of the handshake
-    configure(settings);
-    for (int step = -16; step <= 100; step++) begin
-      prepare_swath(settings);
-      start_with_reset(1'b1, 1'b1, step * core_period, accepted);
-      close_swath();
-      wait_core_ready(status);
-      if (status !== 32'h0)
-        fail($sformatf("both resets at %0d cycles from START: STATUS %h", step, status));
-      expect_no_swath(40);
-      if (step == -16)
-        expect_configuration(default_settings());
-      apb_idle(4);
-    end
-    registers = default_settings();
-
-    random_image(1, 50);
-    run_swath(default_settings(), 1'b0);
+    $display("APB reset sweep at ceiling %0d: %0d swaths started", settings.ceiling, started);
   endtask
 
   // Starts a swath with the settings that the registers hold and asserts a

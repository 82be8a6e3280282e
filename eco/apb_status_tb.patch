diff -ru a/tb/dpc_tb.sv b/tb/dpc_tb.sv
--- a/tb/dpc_tb.sv
+++ b/tb/dpc_tb.sv
@@ -142,6 +142,7 @@
   int feed_epoch = 0;
   int dose_beats = 0;
   int dose_count = 0;
+  realtime last_dose_time;
   longint core_cycles = 0;
   longint band_end_cycle[$];
   realtime band_end_time[$];
@@ -218,6 +219,7 @@
         if (dose_data !== expected)
           fail($sformatf("dose row %0d beat %0d is %h, model %h", row, beat, dose_data, expected));
         dose_count++;
+        last_dose_time = $realtime;
         if (dose_count % BAND_DOSE_BEATS == 0) begin
           band_end_cycle.push_back(core_cycles);
           band_end_time.push_back($realtime);
@@ -789,6 +791,14 @@
     apb_write_refused(BANDS, 32'h0);
     expect_configuration(default_settings());
 
+    // Kernel sums above 511
+    apb_write_refused(KERNEL, 32'h0000_81FF);
+    apb_write_refused(KERNEL, 32'h0000_FF81);
+    apb_write_refused(KERNEL, 32'h0080_78C8);
+    apb_write_refused(KERNEL, 32'h0004_FFFF);
+    apb_write_refused(KERNEL, 32'h00FF_FFFF);
+    expect_register(KERNEL, kernel_word(default_settings()));
+
     // Accepted writes and unused bits
     apb_write(GAIN, 32'hFFFF_FFFF);
     expect_register(GAIN, 32'h0000_003F);
@@ -796,6 +806,11 @@
     expect_register(LEVEL, 32'h0000_005A);
     apb_write(KERNEL, 32'h00FE_0100);
     expect_register(KERNEL, 32'h00FE_0100);
+    apb_write(KERNEL, 32'h0000_0080);
+    expect_register(KERNEL, 32'h0000_0080);
+    apb_write(KERNEL, 32'h0000_7F01);
+    apb_write_refused(KERNEL, 32'h0000_81FF);
+    expect_register(KERNEL, 32'h0000_7F01);
     apb_write(PASSES, 32'hFFFF_FFFF);
     expect_register(PASSES, 32'h0000_0003);
     apb_write(BANDS, 32'hFFFF_FFFF);
@@ -905,6 +920,9 @@
   task automatic test_core_reset();
     logic [31:0] status;
     dpc_settings_t settings;
+    bit accepted;
+    int first_accepted = 0;
+    int first_refused = 0;
 
     // Mid-traffic, after an odd START count
     settings = make_settings(20, 40, 136, 48, 220, 3, 2);
@@ -973,6 +991,83 @@
     expect_no_swath(300);
     random_image(1, 50);
     run_swath(default_settings(), 1'b1);
+
+    // Joint reset with the core release from 14 ns before the first START's
+    // access edge to 12 ns after it
+    for (int offset = -14; offset <= 12; offset++) begin
+      start_after_joint_reset(offset, accepted);
+      if (accepted)
+        first_accepted++;
+      else
+        first_refused++;
+    end
+    $display("joint reset: first START accepted %0d times, refused %0d times", first_accepted, first_refused);
+  endtask
+
+  // Both resets from idle, the APB reset 0.6 ns behind the core reset and at
+  // its minimum length. START is the first transfer after the APB release,
+  // and the core release is placed release_offset ns from its access edge,
+  // never inside the core minimum. START must be refused while core_rst_n is
+  // low, and an accepted START must end in DONE.
+  task automatic start_after_joint_reset(real release_offset, output bit accepted);
+    logic [31:0] unused;
+    logic [31:0] status;
+    logic error;
+    bit core_held;
+    realtime asserted;
+    realtime first_edge;
+    realtime released;
+    realtime access_edge;
+    int cycles;
+
+    random_image(1, 50);
+    prepare_swath(default_settings());
+    off_edge();
+    core_rst_n = 1'b0;
+    asserted = $realtime;
+    #0.6;
+    apb_rst_n = 1'b0;
+    #(apb_reset_length());
+    apb_rst_n = 1'b1;
+    registers = default_settings();
+    @(posedge apb_clk);
+    first_edge = $realtime;
+
+    // The release stays 204 ps after a core edge, as every reset edge does.
+    fork
+      begin
+        @(posedge core_clk);
+        cycles = int'($floor((first_edge + 3 * APB_PERIOD + release_offset - 0.204 - $realtime) / core_period));
+        while ($realtime + cycles * core_period + 0.204 - asserted < core_reset_length())
+          cycles++;
+        repeat (cycles) @(posedge core_clk);
+        #0.204;
+        core_rst_n = 1'b1;
+        released = $realtime;
+      end
+      begin
+        swath_open = 1'b1;
+        apb_access(1'b1, CTRL, 32'h1, unused, error);
+        access_edge = $realtime;
+        core_held = (core_rst_n !== 1'b1);
+      end
+    join
+    accepted = (error === 1'b0);
+    if (verbose)
+      $display("%0.3f ns joint reset, core release %0.3f ns from the access: START error %b", $realtime,
+               released - access_edge, error);
+
+    if (accepted && core_held)
+      fail($sformatf("joint reset: START accepted %0.3f ns before the core release", released - access_edge));
+    if (!accepted) begin
+      swath_open = 1'b0;
+      wait_core_ready(status);
+      if (status !== 32'h0)
+        fail($sformatf("joint reset: STATUS after a refused START is %h", status));
+      expect_no_swath(20);
+      start_swath(1'b0);
+    end
+    finish_swath(1'b0);
   endtask
 
   // APB reset in mid-traffic: registers reset, the swath finishes unchanged.
@@ -982,6 +1077,9 @@
     logic error;
     dpc_settings_t settings;
     int wait_edges;
+    bit accepted;
+    int first_accepted = 0;
+    int first_refused = 0;
 
     settings = make_settings(5, 33, 180, 55, 170, 2, 2);
     configure(settings);
@@ -1082,6 +1180,92 @@
     random_image(1, 50);
     run_swath(default_settings(), 1'b0);
     expect_doses_capped(0, BAND_ROWS);
+
+    // APB reset across a swath's end, from 24 beats before the last one to
+    // 44 cycles after it
+    for (int offset = -24; offset <= 44; offset += 2) begin
+      start_after_apb_reset(offset, accepted);
+      if (accepted)
+        first_accepted++;
+      else
+        first_refused++;
+    end
+    $display("APB reset at a swath's end: first START accepted %0d times, refused %0d times",
+             first_accepted, first_refused);
+  endtask
+
+  // A PASSES = 1 swath at full rate with an APB reset by its last dose beat.
+  // START with IRQ_EN is the first transfer after the release and LEVEL the
+  // next. A START refused while the old completion handshake closes is tried
+  // again. Once START is taken, BUSY must read 1 until the swath's own DONE.
+  task automatic start_after_apb_reset(int offset, output bit accepted);
+    logic [31:0] unused;
+    logic [31:0] status;
+    logic start_error;
+    logic level_error;
+    dpc_settings_t settings;
+    realtime released;
+    realtime deadline;
+
+    configure(make_settings(16, 64, 96, 32, 200, 1, 1));
+    prepare_swath(registers);
+    start_swath(1'b1);
+    late_reset(1, offset);
+    released = $realtime;
+    registers = default_settings();
+    if (dose_count != dose_beats)
+      fail($sformatf("APB reset at %0d: old swath sent %0d of %0d dose beats", offset, dose_count, dose_beats));
+    swath_open = 1'b0;
+
+    // First transfers after the release
+    settings = default_settings();
+    prepare_swath(settings);
+    @(posedge apb_clk);
+    swath_open = 1'b1;
+    apb_access(1'b1, CTRL, 32'h3, unused, start_error);
+    apb_access(1'b1, LEVEL, 32'h5A, unused, level_error);
+    accepted = (start_error === 1'b0);
+    if (verbose)
+      $display("%0.3f ns APB reset at %0d: START error %b, LEVEL error %b", $realtime, offset, start_error,
+               level_error);
+
+    // Retry after a refused START, back to back. The LEVEL write may then go
+    // either way, because the old swath can still show BUSY. BUSY falls with
+    // the old swath's DONE bound at the latest, 5 edges after its last beat,
+    // so START must be taken 8 cycles after that or after the release,
+    // whichever is later. The decision falls at the setup edge.
+    if (!accepted) begin
+      swath_open = 1'b0;
+      if (level_error === 1'b0)
+        settings.level = 'h5A;
+      registers = settings;
+      prepare_swath(settings);
+      deadline = last_dose_time + 5 * APB_PERIOD;
+      if (deadline < released)
+        deadline = released;
+      deadline += 8 * APB_PERIOD;
+      while (start_error !== 1'b0) begin
+        swath_open = 1'b1;
+        apb_access(1'b1, CTRL, 32'h3, unused, start_error);
+        if (start_error === 1'b0)
+          break;
+        swath_open = 1'b0;
+        if ($realtime - APB_PERIOD > deadline) begin
+          fail($sformatf("APB reset at %0d: START refused 8 cycles after the release and the old swath's end",
+                         offset));
+          return;
+        end
+      end
+      expect_register(LEVEL, 32'(settings.level));
+      apb_access(1'b1, LEVEL, 32'(settings.level ^ 8'hFF), unused, level_error);
+    end
+
+    if (level_error !== 1'b1)
+      fail($sformatf("APB reset at %0d: LEVEL written after an accepted START", offset));
+    apb_read(STATUS, status);
+    if (status !== 32'h1)
+      fail($sformatf("APB reset at %0d: STATUS after START is %h", offset, status));
+    finish_swath(1'b1);
   endtask
 
   // Writes START and asserts a reset in the core cycle at an offset from the

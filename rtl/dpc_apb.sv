// APB registers, interrupt and the APB side of the START and completion handshakes.
module dpc_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_clk,
  input  logic        scan_mode,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  // core side
  input  logic        core_rst_n,     // synchronized core reset, asserts asynchronously
  input  logic        start_ack,
  input  logic        swath_done,
  input  logic        swath_running,
  output logic        start_req,
  output logic        done_ack,
  output logic [7:0]  kernel_k0,
  output logic [7:0]  kernel_k1,
  output logic [7:0]  kernel_k2,
  output logic [5:0]  gain,
  output logic [7:0]  level,
  output logic [1:0]  passes,
  output logic [15:0] bands
);

  localparam logic [9:0] ADDR_CTRL   = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_KERNEL = 10'h002;
  localparam logic [9:0] ADDR_GAIN   = 10'h003;
  localparam logic [9:0] ADDR_LEVEL  = 10'h004;
  localparam logic [9:0] ADDR_PASSES = 10'h005;
  localparam logic [9:0] ADDR_BANDS  = 10'h006;

  logic        clk;
  logic        rst_n;
  logic        config_rst_n;        // one edge behind rst_n
  logic        ack_seen;
  logic        done_seen;
  logic        core_in_reset;
  logic        running_seen;
  logic        busy;
  logic        done;
  logic        abort;
  logic        irq_enable;
  logic        status_busy;
  logic        start_allowed;
  logic        completion;
  logic [9:0]  word;
  logic [31:0] read_value;
  logic        mapped;
  logic        write_refused;
  logic        write_ok;
  logic        access;
  logic [8:0]  kernel_sum;

  // CLOCK AND RESET
  dpc_clock_mux u_clock_mux (
    .func_clk    (apb_clk),
    .test_clk    (core_clk),
    .select_test (scan_mode),
    .clk_out     (clk)
  );

  dpc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  always_ff @(posedge clk) begin
    config_rst_n <= rst_n;
  end

  // CROSSINGS FROM THE CORE
  dpc_sync u_sync_ack (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (start_ack),
    .sync_out (ack_seen)
  );

  dpc_sync u_sync_done (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (swath_done),
    .sync_out (done_seen)
  );

  dpc_sync u_sync_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (!core_rst_n),
    .sync_out (core_in_reset)
  );

  // The running level must outlive an APB reset, so its synchronizer has none.
  dpc_sync_norst u_sync_running (
    .clk      (clk),
    .async_in (swath_running),
    .sync_out (running_seen)
  );

  // DECODE
  assign word        = paddr[11:2];
  assign status_busy = busy || running_seen;
  assign kernel_sum  = {pwdata[7:0], 1'b0} + {pwdata[15:8], 1'b0} + {1'b0, pwdata[23:16]};

  assign completion    = done_seen && !done_ack && busy;
  assign start_allowed = !status_busy && !start_req && !ack_seen && !done_seen && !done_ack && !core_in_reset;

  always_comb begin
    mapped        = 1'b1;
    read_value    = '0;
    write_refused = 1'b0;
    case (word)
      ADDR_CTRL: begin
        read_value    = {30'd0, irq_enable, 1'b0};
        write_refused = pwdata[0] && !start_allowed;
      end
      ADDR_STATUS: begin
        read_value = {28'd0, core_in_reset, abort, done, status_busy};
      end
      ADDR_KERNEL: begin
        read_value    = {8'd0, kernel_k2, kernel_k1, kernel_k0};
        write_refused = status_busy || kernel_sum != 9'd256;
      end
      ADDR_GAIN: begin
        read_value    = {26'd0, gain};
        write_refused = status_busy;
      end
      ADDR_LEVEL: begin
        read_value    = {24'd0, level};
        write_refused = status_busy;
      end
      ADDR_PASSES: begin
        read_value    = {30'd0, passes};
        write_refused = status_busy || pwdata[1:0] == 2'd0;
      end
      ADDR_BANDS: begin
        read_value    = {16'd0, bands};
        write_refused = status_busy || pwdata[15:0] == 16'd0;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // RESPONSE
  // The response is registered while the access waits for its enable phase,
  // because a path from the APB inputs to its outputs has no budget.
  assign access = psel && penable && pready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prdata   <= '0;
      pslverr  <= 1'b0;
      write_ok <= 1'b0;
    end else if (psel && !access) begin
      prdata   <= pwrite ? 32'd0 : read_value;
      pslverr  <= !mapped || (pwrite && write_refused);
      write_ok <= pwrite && mapped && !write_refused;
    end
  end

  assign pready = rst_n && config_rst_n;

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      kernel_k0 <= 8'h10;
      kernel_k1 <= 8'h40;
      kernel_k2 <= 8'h60;
      gain      <= 6'h20;
      level     <= 8'hC8;
      passes    <= 2'd3;
      bands     <= 16'd1;
    end else if (access && write_ok) begin
      case (word)
        ADDR_KERNEL: begin
          kernel_k0 <= pwdata[7:0];
          kernel_k1 <= pwdata[15:8];
          kernel_k2 <= pwdata[23:16];
        end
        ADDR_GAIN:   gain   <= pwdata[5:0];
        ADDR_LEVEL:  level  <= pwdata[7:0];
        ADDR_PASSES: passes <= pwdata[1:0];
        ADDR_BANDS:  bands  <= pwdata[15:0];
        default: ;
      endcase
    end
  end

  // CONTROL AND STATUS
  // A completion or abort seen in the cycle of a W1C write keeps its bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
      busy       <= 1'b0;
      done       <= 1'b0;
      abort      <= 1'b0;
      start_req  <= 1'b0;
      done_ack   <= 1'b0;
      irq        <= 1'b0;
    end else begin
      if (access && write_ok && word == ADDR_STATUS) begin
        if (pwdata[1])
          done <= 1'b0;
        if (pwdata[2])
          abort <= 1'b0;
      end

      if (ack_seen)
        start_req <= 1'b0;

      if (done_seen && !done_ack)
        done_ack <= 1'b1;
      else if (!done_seen)
        done_ack <= 1'b0;

      if (completion) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else if (core_in_reset && busy) begin
        busy  <= 1'b0;
        abort <= 1'b1;
      end

      if (core_in_reset)
        start_req <= 1'b0;

      if (access && write_ok && word == ADDR_CTRL) begin
        irq_enable <= pwdata[1];
        if (pwdata[0]) begin
          busy      <= 1'b1;
          done      <= 1'b0;
          abort     <= 1'b0;
          start_req <= 1'b1;
        end
      end

      irq <= irq_enable && (done || abort);
    end
  end

  // CONFIGURATION HOLD
  // The core may sample the configuration while the request is high, so no
  // write and no reset may change it then. A reset taken straight from rst_n
  // would clear it in the same edge as the request and fail here.
  configuration_held : assert property (@(posedge clk)
    $past(start_req) |-> $stable({kernel_k0, kernel_k1, kernel_k2, gain, level, passes, bands}));

endmodule

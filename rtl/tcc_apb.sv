// ==========================================================================
// tcc_apb.sv: APB registers, status snapshot and configuration copy
// ==========================================================================
module tcc_apb #(
  parameter int LANES = 3,
  parameter int LW    = 2
) (
  // APB domain
  input  logic          pclk,
  input  logic          prst_n,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [11:0]   paddr,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  // Core domain
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          core_running,
  input  logic          cfg_req,
  output logic          cfg_done,
  output logic [127:0]  weights,

  // Status increments, core domain
  input  logic          inc_windows,
  input  logic          inc_dropped,
  input  logic          inc_chains,
  input  logic [1:0]    inc_joined,
  input  logic          inc_overflow,
  input  logic          inc_candidates,
  input  logic          inc_rejected,
  input  logic [LW:0]   conflicts,
  input  logic          iter_valid,
  input  logic [2:0]    iterations
);

  localparam int          STATUS       = 9;
  localparam logic [31:0] ID_VALUE     = 32'h5443_4341;
  localparam logic [31:0] WEIGHT_RESET = 32'h1010_1010;
  localparam logic [31:0] GEOMETRY     = {12'd0, 4'(LANES), 16'(128 * LANES)};

  // ========================================================================
  // Core domain
  // ========================================================================

  // ------------------------------------------------------------------------
  // Status counters
  // ------------------------------------------------------------------------

  // Index order follows the register map from WINDOWS to ITERATIONS
  logic [STATUS-1:0][15:0] counter;
  logic [STATUS-1:0][15:0] counter_next;

  always_comb begin
    counter_next[0] = counter[0] + 16'(inc_windows);
    counter_next[1] = counter[1] + 16'(inc_dropped);
    counter_next[2] = counter[2] + 16'(inc_chains);
    counter_next[3] = counter[3] + 16'(inc_joined);
    counter_next[4] = counter[4] + 16'(inc_overflow);
    counter_next[5] = counter[5] + 16'(inc_candidates);
    counter_next[6] = counter[6] + 16'(inc_rejected);
    counter_next[7] = counter[7] + 16'(conflicts);
    counter_next[8] = iter_valid ? 16'(iterations) : counter[8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      counter <= counter_next;
    end
  end

  // ------------------------------------------------------------------------
  // Status snapshot, core side
  // ------------------------------------------------------------------------

  // Four-phase handshake: the snapshot is held from the request until the
  // acknowledge has fallen again. A marker beat during a handshake defers the
  // snapshot until the handshake ends.
  logic                     status_req;
  logic                     status_pending;
  logic                     status_ack;
  logic                     status_ack_core;
  logic                     status_take;
  logic                     snapshot_clk;
  logic [STATUS-1:0][15:0]  snapshot;

  tcc_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  assign status_take = (inc_windows | status_pending) & ~status_req & ~status_ack_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req     <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      if (status_take) begin
        status_req <= 1'b1;
      end else if (status_ack_core) begin
        status_req <= 1'b0;
      end
      if (status_take) begin
        status_pending <= 1'b0;
      end else if (inc_windows) begin
        status_pending <= 1'b1;
      end
    end
  end

  tcc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (status_take),
    .test_enable (test_mode),
    .gclk        (snapshot_clk)
  );

  // No reset: a core reset must never change the snapshot while the APB
  // side loads it. A snapshot is loaded before its first request.
  always_ff @(posedge snapshot_clk) begin
    snapshot <= counter_next;
  end

  // ------------------------------------------------------------------------
  // Configuration copy, core side
  // ------------------------------------------------------------------------

  logic          cfg_request;
  logic          cfg_pending;
  logic          cfg_ack;
  logic          cfg_ack_core;
  logic          cfg_start;
  logic          weights_clk;
  logic [127:0]  cfg_snapshot;

  logic          apb_running;

  tcc_sync u_cfg_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_core)
  );

  tcc_sync u_apb_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (prst_n),
    .q     (apb_running)
  );

  // A request is raised only after the previous acknowledge has fallen. While
  // the APB domain is in reset no acknowledge comes, so the core takes the
  // default weights at once, which is what the reset leaves in the registers.
  assign cfg_start = (cfg_req | cfg_pending) & ~cfg_request & ~cfg_ack_core;
  assign cfg_done  = cfg_request & (cfg_ack_core | ~apb_running);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_request <= 1'b0;
      cfg_pending <= 1'b0;
    end else begin
      if (cfg_start) begin
        cfg_request <= 1'b1;
      end else if (cfg_done) begin
        cfg_request <= 1'b0;
      end
      if (cfg_start) begin
        cfg_pending <= 1'b0;
      end else if (cfg_req) begin
        cfg_pending <= 1'b1;
      end
    end
  end

  tcc_clock_gate u_weights_gate (
    .clk         (clk),
    .enable      (cfg_done),
    .test_enable (test_mode),
    .gclk        (weights_clk)
  );

  always_ff @(posedge weights_clk or negedge rst_n) begin
    if (!rst_n) begin
      weights <= {4{WEIGHT_RESET}};
    end else if (cfg_ack_core) begin
      weights <= cfg_snapshot;
    end else begin
      weights <= {4{WEIGHT_RESET}};
    end
  end

  // ========================================================================
  // APB domain
  // ========================================================================

  // ------------------------------------------------------------------------
  // Configuration copy, APB side
  // ------------------------------------------------------------------------

  logic [3:0][31:0]  weight;
  logic              cfg_request_apb;
  logic              cfg_copy;
  logic              cfg_snapshot_clk;

  tcc_sync u_cfg_req_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (cfg_request),
    .q     (cfg_request_apb)
  );

  assign cfg_copy = cfg_request_apb & ~cfg_ack;

  // An acknowledge cut by an APB reset is raised again after the release,
  // because the request is still high then
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_request_apb;
    end
  end

  tcc_clock_gate u_cfg_snapshot_gate (
    .clk         (pclk),
    .enable      (cfg_copy),
    .test_enable (test_mode),
    .gclk        (cfg_snapshot_clk)
  );

  // No reset: an APB reset must never change the snapshot while the core
  // copies it. The core's start-up request loads it before any window needs
  // weights.
  always_ff @(posedge cfg_snapshot_clk) begin
    cfg_snapshot <= weight;
  end

  // ------------------------------------------------------------------------
  // Status snapshot, APB side
  // ------------------------------------------------------------------------

  // After an APB reset a request already high is acknowledged but not
  // loaded, so the status registers read 0 until the next snapshot
  logic                     status_req_apb;
  logic [1:0]               status_warm;
  logic                     status_armed;
  logic                     status_load;
  logic                     status_clk;
  logic [STATUS-1:0][15:0]  status;

  tcc_sync u_status_req_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (status_req),
    .q     (status_req_apb)
  );

  assign status_load = status_req_apb & ~status_ack & status_armed;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      status_ack   <= 1'b0;
      status_warm  <= '0;
      status_armed <= 1'b0;
    end else begin
      status_ack   <= status_req_apb;
      status_warm  <= {status_warm[0], 1'b1};
      status_armed <= status_armed | (status_warm[1] & ~status_req_apb);
    end
  end

  tcc_clock_gate u_status_gate (
    .clk         (pclk),
    .enable      (status_load),
    .test_enable (test_mode),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge prst_n) begin
    if (!prst_n) begin
      status <= '0;
    end else begin
      status <= snapshot;
    end
  end

  logic running;

  tcc_sync u_running_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_running),
    .q     (running)
  );

  // ------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------

  logic [9:0]   word;
  logic         sample;
  logic         access;
  logic         is_weight;
  logic         is_status;
  logic         mapped;
  logic [31:0]  read_value;

  assign word      = paddr[11:2];
  assign sample    = psel & ~(penable & pready);
  assign access    = psel & penable & pready;
  assign is_weight = (word[9:2] == 8'd1);
  assign is_status = (word >= 10'd16) & (word < 10'd16 + 10'(STATUS));
  assign mapped    = (word == 10'd0) | (word == 10'd1) | is_weight | (word == 10'd8) | is_status;

  always_comb begin
    read_value = '0;
    if (word == 10'd0) begin
      read_value = ID_VALUE;
    end
    if (word == 10'd1) begin
      read_value = GEOMETRY;
    end
    if (is_weight) begin
      read_value = weight[word[1:0]];
    end
    if (word == 10'd8) begin
      read_value = {31'd0, running};
    end
    for (int i = 0; i < STATUS; i++) begin
      if (word == 10'(16 + i)) begin
        read_value = {16'd0, status[i]};
      end
    end
  end

  // Read data and error are registered before the access completes, so that
  // no path runs from the APB inputs to the APB outputs. An access offered
  // during the reset is sampled again in its wait states.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pready  <= 1'b0;
      prdata  <= '0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b1;
      if (sample) begin
        prdata  <= read_value;
        pslverr <= ~mapped | (pwrite & ~is_weight);
      end else if (access) begin
        pslverr <= 1'b0;
      end
    end
  end

  // Weight registers
  for (genvar i = 0; i < 4; i++) begin : g_weight
    logic        weight_clk;
    logic [31:0] value;

    tcc_clock_gate u_weight_gate (
      .clk         (pclk),
      .enable      (access & pwrite & is_weight & (word[1:0] == 2'(i))),
      .test_enable (test_mode),
      .gclk        (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge prst_n) begin
      if (!prst_n) begin
        value <= WEIGHT_RESET;
      end else begin
        value <= pwdata;
      end
    end

    assign weight[i] = value;
  end

endmodule

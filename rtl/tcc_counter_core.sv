// ==========================================================================
// tcc_counter_core.sv: counter banks, crossbar, arbiters and evaluators
// ==========================================================================
module tcc_counter_core #(
  parameter int LANES = 3,
  parameter int LW    = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // Lane requests
  input  logic [LANES-1:0]            rq_valid,
  input  logic [LANES-1:0][LANES-1:0] rq_bank,
  input  logic [LANES-1:0][6:0]       rq_slot,
  input  logic [LANES-1:0][6:0]       rq_own,
  input  logic [LANES-1:0][6:0]       visit_slot,
  input  logic [LANES-1:0][1:0]       rq_index,
  input  logic [LANES-1:0]            rq_first,
  output logic [LANES-1:0]            rq_grant,

  // Evolution control
  input  logic                        clear_all,
  input  logic                        clear_raised,
  output logic                        busy,
  output logic                        rise_seen,
  output logic [LW:0]                 conflicts,

  // Extractor access
  input  logic                        ex_mode,
  input  logic [2:0]                  ex_value,
  output logic [LANES-1:0][127:0]     ex_tops,
  input  logic [LANES-1:0][6:0]       ex_rd_slot,
  output logic [LANES-1:0][2:0]       ex_rd_count,
  output logic [LANES-1:0][1:0]       ex_rd_pred,
  output logic [LANES-1:0]            ex_rd_used,
  output logic [LANES-1:0]            ex_rd_resolved,
  input  logic [LANES-1:0][6:0]       ex_probe_slot,
  output logic [LANES-1:0][2:0]       ex_probe_count,
  input  logic                        ex_link_clear,
  input  logic [LANES-1:0]            ex_flag_valid,
  input  logic [LANES-1:0][6:0]       ex_flag_slot,
  input  logic [LANES-1:0]            ex_flag_linked,
  input  logic [LANES-1:0]            ex_flag_last,
  input  logic [LANES-1:0]            ex_use_valid,
  input  logic [LANES-1:0][6:0]       ex_use_slot
);

  // ------------------------------------------------------------------------
  // Cycle A: arbitration
  // ------------------------------------------------------------------------

  // Lanes send their bank request one-hot, so no decoder precedes the
  // arbiters on the counter loop
  logic [LANES-1:0][LANES-1:0] bank_request;
  logic [LANES-1:0][LANES-1:0] bank_grant;
  logic [LANES-1:0][6:0]       bank_slot;

  for (genvar bank = 0; bank < LANES; bank++) begin : g_request
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign bank_request[bank][lane] = rq_bank[lane][bank];
    end
  end

  for (genvar bank = 0; bank < LANES; bank++) begin : g_arbiter
    tcc_bank_arbiter #(
      .LANES (LANES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (bank_request[bank]),
      .grant   (bank_grant[bank])
    );
  end

  // The extractor owns the read ports while no lane requests. Its read slot
  // register is zero in every cycle without a read, so it is ORed in without
  // a mode select in front of the bank read.
  for (genvar bank = 0; bank < LANES; bank++) begin : g_slot
    always_comb begin
      logic [6:0] slot;
      slot = ex_rd_slot[bank];
      for (int lane = 0; lane < LANES; lane++) begin
        slot = slot | ({7{bank_grant[bank][lane]}} & rq_slot[lane]);
      end
      bank_slot[bank] = slot;
    end
  end

  always_comb begin
    rq_grant = '0;
    for (int bank = 0; bank < LANES; bank++) begin
      rq_grant = rq_grant | bank_grant[bank];
    end
  end

  // Own slot copied beside the banks. It follows the lane's visit slot under
  // the lane's advance condition, so it equals rq_own whenever a request is
  // valid, and the own count read starts at a local register. In extraction
  // no lane requests and the register takes the extractor's probe slot. The
  // mode select sits on the data side, so the grant still drives the last
  // mux in front of the register and cycle A is not lengthened.
  logic [LANES-1:0][6:0] own_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_slot <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!rq_valid[lane] || rq_grant[lane]) begin
          own_slot[lane] <= ex_mode ? ex_probe_slot[lane] : visit_slot[lane];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Counter banks
  // ------------------------------------------------------------------------

  logic [LANES-1:0][2:0] rd_count;
  logic [LANES-1:0]      rd_raised;
  logic [LANES-1:0][2:0] own_count;
  logic [LANES-1:0]      rise;
  logic [LANES-1:0][6:0] eval_own;
  logic [LANES-1:0][2:0] eval_start;
  logic [LANES-1:0][1:0] eval_index;

  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    tcc_counter_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .clear_all    (clear_all),
      .clear_raised (clear_raised | ex_link_clear),
      .rd_slot      (bank_slot[bank]),
      .rd_count     (rd_count[bank]),
      .rd_raised    (rd_raised[bank]),
      .ex_slot      (ex_rd_slot[bank]),
      .ex_pred      (ex_rd_pred[bank]),
      .ex_used      (ex_rd_used[bank]),
      .own_slot     (own_slot[bank]),
      .own_count    (own_count[bank]),
      .rise_valid   (rise[bank]),
      .rise_slot    (eval_own[bank]),
      .rise_count   (eval_start[bank] + 3'd1),
      .rise_pred    (eval_index[bank]),
      .use_valid    (ex_use_valid[bank]),
      .use_slot     (ex_use_slot[bank]),
      .flag_valid   (ex_flag_valid[bank]),
      .flag_slot    (ex_flag_slot[bank]),
      .flag_linked  (ex_flag_linked[bank]),
      .flag_last    (ex_flag_last[bank]),
      .top_enable   (ex_mode),
      .top_value    (ex_value),
      .top_mask     (ex_tops[bank])
    );
  end

  // ------------------------------------------------------------------------
  // Cycle B: crossbar and evaluators
  // ------------------------------------------------------------------------

  // Count and raised flag are registered beside their bank, so the crossbar
  // and the subtraction both sit in cycle B. The own count is taken on the
  // first request of a cell, before the cell can have risen. The extractor
  // takes its count from the same read register.
  logic [LANES-1:0][2:0]       bank_count;
  logic [LANES-1:0]            bank_raised;
  logic [LANES-1:0]            eval_valid;
  logic [LANES-1:0][LANES-1:0] eval_bank;
  logic [LANES-1:0]            eval_first;
  logic [LANES-1:0][2:0]       eval_count;
  logic [LANES-1:0]            eval_raised;
  logic [LANES-1:0]            cell_rose;
  logic [LANES-1:0]            lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_count  <= '0;
      bank_raised <= '0;
      eval_valid  <= '0;
      eval_bank   <= '0;
      eval_first  <= '0;
      eval_own    <= '0;
      eval_start  <= '0;
      eval_index  <= '0;
      lost        <= '0;
    end else begin
      bank_count  <= rd_count;
      bank_raised <= rd_raised;
      eval_valid  <= rq_grant;
      eval_bank   <= rq_bank;
      eval_first  <= rq_first;
      eval_own    <= rq_own;
      eval_index  <= rq_index;
      lost        <= rq_valid & ~rq_grant;
      for (int lane = 0; lane < LANES; lane++) begin
        if (rq_grant[lane] && rq_first[lane]) begin
          eval_start[lane] <= own_count[lane];
        end
      end
    end
  end

  assign ex_rd_count  = bank_count;
  assign ex_rd_resolved = bank_raised;

  // Probe count, registered beside the bank like the main read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_probe_count <= '0;
    end else begin
      ex_probe_count <= own_count;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_cross
    always_comb begin
      logic [2:0] count;
      logic       raised;
      count  = '0;
      raised = 1'b0;
      for (int bank = 0; bank < LANES; bank++) begin
        count  = count | ({3{eval_bank[lane][bank]}} & bank_count[bank]);
        raised = raised | (eval_bank[lane][bank] & bank_raised[bank]);
      end
      eval_count[lane]  = count;
      eval_raised[lane] = raised;
    end
  end

  // A cell rises on the first request whose neighbor had the cell's own
  // count at the start of the iteration. Later requests of the cell write
  // nothing.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rise[lane] = eval_valid[lane]
                && eval_count[lane] - 3'(eval_raised[lane]) == eval_start[lane]
                && (eval_first[lane] || !cell_rose[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_rose <= '0;
      rise_seen <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (eval_valid[lane]) begin
          cell_rose[lane] <= rise[lane] || (!eval_first[lane] && cell_rose[lane]);
        end
      end
      if (clear_all || clear_raised) begin
        rise_seen <= 1'b0;
      end else if (rise != '0) begin
        rise_seen <= 1'b1;
      end
    end
  end

  assign busy = eval_valid != '0;

  // ------------------------------------------------------------------------
  // Lost requests
  // ------------------------------------------------------------------------

  always_comb begin
    conflicts = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      conflicts = conflicts + (LW + 1)'(lost[lane]);
    end
  end

endmodule

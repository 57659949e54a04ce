// ==========================================================================
// tcc_evolve_ctrl.sv: window sequencing, iterations and convergence
// ==========================================================================
module tcc_evolve_ctrl #(
  parameter int LANES = 3,
  parameter int CW    = 9,
  parameter int LW    = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Start-up
  input  logic                   clear_done,
  output logic                   core_running,
  output logic                   core_free,

  // Window from the loader
  input  logic                   win_valid,
  input  logic [CW:0]            win_cells,
  input  logic                   win_half,

  // Configuration copy
  output logic                   cfg_req,
  input  logic                   cfg_done,

  // Lanes
  output logic                   core_half,
  output logic                   iter_start,
  output logic [LANES-1:0][7:0]  lane_cells,
  input  logic [LANES-1:0]       lane_done,

  // Counter core
  output logic                   clear_all,
  output logic                   clear_raised,
  input  logic                   core_busy,
  input  logic                   rise_seen,

  // Extractor
  input  logic                   sorter_empty,
  output logic                   ex_start,
  output logic                   ex_parity,
  input  logic                   ex_done,

  // Status
  output logic                   iter_valid,
  output logic [2:0]             iterations
);

  localparam int MAX_ITERATIONS = 7;

  typedef enum logic [2:0] {
    CLEAR,
    CONFIG,
    IDLE,
    ITERATE,
    WAIT_EXTRACT,
    EXTRACT
  } state_t;

  state_t     state;
  logic       cfg_pending;
  logic [2:0] iter_count;

  // ------------------------------------------------------------------------
  // Cells per lane
  // ------------------------------------------------------------------------

  // Lane l holds cells l, l + LANES, l + 2 LANES and so on
  logic [LANES-1:0][7:0] cells_of_lane;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (win_cells > (CW + 1)'(lane)) begin
        cells_of_lane[lane] = 8'((win_cells - (CW + 1)'(lane) + (CW + 1)'(LANES - 1)) / (CW + 1)'(LANES));
      end else begin
        cells_of_lane[lane] = 8'd0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= CLEAR;
      core_running <= 1'b0;
      core_free    <= 1'b0;
      core_half    <= 1'b0;
      lane_cells   <= '0;
      cfg_req      <= 1'b0;
      cfg_pending  <= 1'b0;
      clear_all    <= 1'b0;
      clear_raised <= 1'b0;
      iter_start   <= 1'b0;
      iter_count   <= '0;
      iter_valid   <= 1'b0;
      iterations   <= '0;
      ex_start     <= 1'b0;
    end else begin
      cfg_req      <= 1'b0;
      clear_all    <= 1'b0;
      clear_raised <= 1'b0;
      iter_start   <= 1'b0;
      iter_valid   <= 1'b0;
      ex_start     <= 1'b0;
      if (cfg_done) begin
        cfg_pending <= 1'b0;
      end

      unique case (state)
        // Claimed-hit SRAMs cleared, then the first configuration copy
        CLEAR: begin
          if (clear_done) begin
            cfg_req     <= 1'b1;
            cfg_pending <= 1'b1;
            state       <= CONFIG;
          end
        end

        CONFIG: begin
          if (cfg_done) begin
            core_running <= 1'b1;
            core_free    <= 1'b1;
            state        <= IDLE;
          end
        end

        // Window start with cleared counters and a weight copy
        IDLE: begin
          if (win_valid) begin
            core_free   <= 1'b0;
            core_half   <= win_half;
            lane_cells  <= cells_of_lane;
            cfg_req     <= 1'b1;
            cfg_pending <= 1'b1;
            clear_all   <= 1'b1;
            iter_start  <= 1'b1;
            iter_count  <= 3'd1;
            state       <= ITERATE;
          end
        end

        // Lane flags still show the previous iteration while iter_start is high
        ITERATE: begin
          if (!iter_start && lane_done == '1 && !core_busy) begin
            if (rise_seen && iter_count != 3'(MAX_ITERATIONS)) begin
              clear_raised <= 1'b1;
              iter_start   <= 1'b1;
              iter_count   <= iter_count + 3'd1;
            end else begin
              iter_valid <= 1'b1;
              iterations <= iter_count;
              state      <= WAIT_EXTRACT;
            end
          end
        end

        WAIT_EXTRACT: begin
          if (sorter_empty && !cfg_pending) begin
            ex_start <= 1'b1;
            state    <= EXTRACT;
          end
        end

        EXTRACT: begin
          if (ex_done) begin
            core_free <= 1'b1;
            state     <= IDLE;
          end
        end
      endcase
    end
  end

  // Windows alternate between the SRAM halves from 0 after a reset, so the
  // half also gives the parity of the candidate and claimed-hit SRAMs
  assign ex_parity = core_half;

endmodule

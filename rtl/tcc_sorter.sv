// ==========================================================================
// tcc_sorter.sv: 128-key sorter with digit-serial selection
// ==========================================================================
module tcc_sorter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Keys from the extractor, one per cycle at most
  input  logic         key_valid,
  input  logic [3:0]   key_length,
  input  logic [14:0]  key_chi2,
  input  logic [6:0]   key_record,
  input  logic         key_close,
  input  logic         key_parity,
  output logic         empty,

  // Ranked keys to the cleaner, after the window is closed
  output logic         pop_valid,
  input  logic         pop_ready,
  output logic [6:0]   pop_record,
  output logic         pop_end,
  output logic         pop_parity
);

  localparam int DEPTH  = 128;
  localparam int WIDTH  = 20;
  localparam int DIGITS = WIDTH / 2;

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  // Keys are held as {length, ~chi2, 0}, so a larger value ranks first. The
  // pad bit makes the width a whole number of 2-bit digits.
  logic              insert;
  logic [WIDTH-1:0]  insert_rank;
  logic [6:0]        insert_record;
  logic              close_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert        <= 1'b0;
      insert_rank   <= '0;
      insert_record <= '0;
      close_seen    <= 1'b0;
    end else begin
      insert        <= key_valid;
      insert_rank   <= {key_length, ~key_chi2, 1'b0};
      insert_record <= key_record;
      close_seen    <= key_close;
    end
  end

  // ------------------------------------------------------------------------
  // Window state
  // ------------------------------------------------------------------------

  // Keys sit at the entry of their record number. The best key of the
  // window is tracked while keys arrive, so the first pop needs no search.
  // Every later key is found by a search over the held entries, which
  // starts at the previous pop.
  logic              closed;
  logic              parity;
  logic              best_valid;
  logic [WIDTH-1:0]  best_rank;
  logic [6:0]        best_record;
  logic              searching;
  logic [3:0]        digit;
  logic              encode;
  logic [DEPTH-1:0]  held;
  logic [DEPTH-1:0]  survivor;
  logic              any_held;
  logic              pop_take;
  logic              drained;
  logic [6:0]        first_survivor;

  assign any_held   = |held;
  assign pop_valid  = closed & ~searching & ~encode;
  assign pop_end    = ~best_valid;
  assign pop_record = best_record;
  assign pop_parity = parity;
  assign pop_take   = pop_valid & pop_ready;
  assign drained    = pop_take & pop_end;

  // Lower record first on equal rank
  logic insert_better;

  assign insert_better = ~best_valid | (insert_rank > best_rank)
                       | ((insert_rank == best_rank) & (insert_record < best_record));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed      <= 1'b0;
      parity      <= 1'b0;
      best_valid  <= 1'b0;
      best_rank   <= '0;
      best_record <= '0;
      searching   <= 1'b0;
      digit       <= '0;
      encode      <= 1'b0;
    end else begin
      if (close_seen) begin
        closed <= 1'b1;
      end else if (drained) begin
        closed <= 1'b0;
      end
      if (key_close) begin
        parity <= key_parity;
      end

      if (insert & insert_better) begin
        best_valid  <= 1'b1;
        best_rank   <= insert_rank;
        best_record <= insert_record;
      end else if (pop_take) begin
        best_valid <= 1'b0;
      end else if (encode) begin
        best_valid  <= |survivor;
        best_record <= first_survivor;
      end

      if (pop_take & ~pop_end) begin
        searching <= 1'b1;
        digit     <= '0;
      end else if (searching) begin
        searching <= (digit != 4'(DIGITS - 1));
        digit     <= digit + 4'd1;
      end
      encode <= searching & (digit == 4'(DIGITS - 1));
    end
  end

  assign empty = ~(any_held | closed | insert | close_seen | key_valid | key_close);

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------

  // Every search cycle each entry shows its top digit and the entries whose
  // digit is below the largest one drop out. The ranks rotate by one digit a
  // cycle and are back in place after the search.
  logic [DEPTH-1:0][1:0] top;
  logic [3:1]            digit_seen;
  logic [1:0]            digit_max;

  always_comb begin
    digit_seen = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int d = 1; d < 4; d++) begin
        digit_seen[d] = digit_seen[d] | (survivor[i] & (top[i] == 2'(d)));
      end
    end
  end

  assign digit_max = digit_seen[3] ? 2'd3 : (digit_seen[2] ? 2'd2 : (digit_seen[1] ? 2'd1 : 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held     <= '0;
      survivor <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (drained) begin
          held[i] <= 1'b0;
        end else if (insert & (insert_record == 7'(i))) begin
          held[i] <= 1'b1;
        end else if (pop_take & (best_record == 7'(i))) begin
          held[i] <= 1'b0;
        end
      end
      if (pop_take) begin
        survivor <= held & ~(DEPTH'(1) << best_record);
      end else if (searching) begin
        for (int i = 0; i < DEPTH; i++) begin
          survivor[i] <= survivor[i] & (top[i] == digit_max);
        end
      end
    end
  end

  // Lowest surviving entry, found in a tree of seven stages because a
  // priority loop over 128 entries maps to a ripple chain of 4 ns
  logic [DEPTH-1:0]        level_any   [8];
  logic [DEPTH-1:0][6:0]   level_index [8];

  always_comb begin
    level_any[0]   = survivor;
    level_index[0] = '0;
    for (int stage = 1; stage < 8; stage++) begin
      level_any[stage]   = '0;
      level_index[stage] = '0;
      for (int group = 0; group < (DEPTH >> stage); group++) begin
        level_any[stage][group] = level_any[stage - 1][2 * group] | level_any[stage - 1][2 * group + 1];
        if (level_any[stage - 1][2 * group]) begin
          level_index[stage][group] = level_index[stage - 1][2 * group];
        end else begin
          level_index[stage][group] = level_index[stage - 1][2 * group + 1] | (7'd1 << (stage - 1));
        end
      end
    end
    first_survivor = level_any[7][0] ? level_index[7][0] : 7'd0;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] rank;

    tcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (searching | (insert & (insert_record == 7'(i)))),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        rank <= '0;
      end else if (searching) begin
        rank <= {rank[WIDTH-3:0], rank[WIDTH-1:WIDTH-2]};
      end else begin
        rank <= insert_rank;
      end
    end

    assign top[i] = rank[WIDTH-1:WIDTH-2];
  end

endmodule

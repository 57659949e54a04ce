// ==========================================================================
// tcc_counter_bank.sv: 128 counter entries of one lane
// ==========================================================================
module tcc_counter_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Whole-bank clears
  input  logic         clear_all,
  input  logic         clear_raised,

  // Shared read port: crossbar in evolution, extractor in extraction
  input  logic [6:0]   rd_slot,
  output logic [2:0]   rd_count,
  output logic         rd_raised,

  // Extractor read port for the walk fields
  input  logic [6:0]   ex_slot,
  output logic [1:0]   ex_pred,
  output logic         ex_used,

  // Own read port for the lane's current cell
  input  logic [6:0]   own_slot,
  output logic [2:0]   own_count,

  // Rise write from the lane evaluator
  input  logic         rise_valid,
  input  logic [6:0]   rise_slot,
  input  logic [2:0]   rise_count,
  input  logic [1:0]   rise_pred,

  // Used flag from the extractor
  input  logic         use_valid,
  input  logic [6:0]   use_slot,

  // Join flags of a claimed cell in extraction: raised marks the cell
  // resolved, pred holds its linked and last flags
  input  logic         flag_valid,
  input  logic [6:0]   flag_slot,
  input  logic         flag_linked,
  input  logic         flag_last,

  // Extraction top search
  input  logic         top_enable,
  input  logic [2:0]   top_value,
  output logic [127:0] top_mask
);

  logic [127:0][2:0] count;
  logic [127:0]      raised;
  logic [127:0][1:0] pred;
  logic [127:0]      used;

  // ------------------------------------------------------------------------
  // Bank clock gate
  // ------------------------------------------------------------------------

  logic write_enable;
  logic gclk;

  assign write_enable = clear_all | clear_raised | rise_valid | use_valid | flag_valid;

  tcc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      count  <= '0;
      raised <= '0;
      pred   <= '0;
      used   <= '0;
    end else if (clear_all) begin
      count  <= '0;
      raised <= '0;
      pred   <= '0;
      used   <= '0;
    end else begin
      for (int slot = 0; slot < 128; slot++) begin
        if (rise_valid && rise_slot == 7'(slot)) begin
          count[slot]  <= rise_count;
          raised[slot] <= 1'b1;
          pred[slot]   <= rise_pred;
        end else if (flag_valid && flag_slot == 7'(slot)) begin
          raised[slot] <= 1'b1;
          pred[slot]   <= {flag_linked, flag_last};
        end else if (clear_raised) begin
          raised[slot] <= 1'b0;
        end
        if (use_valid && use_slot == 7'(slot)) begin
          used[slot] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read ports
  // ------------------------------------------------------------------------

  assign rd_count   = count[rd_slot];
  assign rd_raised  = raised[rd_slot];

  assign ex_pred    = pred[ex_slot];
  assign ex_used    = used[ex_slot];

  assign own_count  = count[own_slot];

  // ------------------------------------------------------------------------
  // Top mask
  // ------------------------------------------------------------------------

  // The mask is registered beside the entries, so the broadcast of the
  // search value ends here and the extractor reads a register. It trails
  // the value and the used flags by one cycle.
  logic top_clk;

  tcc_clock_gate u_top_gate (
    .clk         (clk),
    .enable      (top_enable),
    .test_enable (test_mode),
    .gclk        (top_clk)
  );

  always_ff @(posedge top_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_mask <= '0;
    end else begin
      for (int slot = 0; slot < 128; slot++) begin
        top_mask[slot] <= count[slot] == top_value && !used[slot];
      end
    end
  end

endmodule

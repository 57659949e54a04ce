// ==========================================================================
// tcc_cand_out.sv: east output register of the candidate stream
// ==========================================================================
module tcc_cand_out (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  input  logic          out_valid,
  output logic          out_ready,
  input  logic          out_last,
  input  logic [127:0]  out_data,

  output logic          cand_valid,
  input  logic          cand_ready,
  output logic          cand_last,
  output logic [127:0]  cand_data,

  // Marker beat transferred
  output logic          window_sent
);

  // The cleaner sends a beat at most every few cycles, so one register is
  // enough. Ready is taken from the register alone, which keeps cand_ready
  // off the cleaner's paths at the cost of one idle cycle between beats.
  logic load;

  assign out_ready = ~cand_valid;
  assign load      = out_valid & ~cand_valid;

  // The marker count is registered to keep cand_ready off the status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid  <= 1'b0;
      cand_last   <= 1'b0;
      window_sent <= 1'b0;
    end else begin
      window_sent <= cand_valid & cand_ready & cand_last;
      if (load) begin
        cand_valid <= 1'b1;
        cand_last  <= out_last;
      end else if (cand_ready) begin
        cand_valid <= 1'b0;
      end
    end
  end

  // Candidate word, held after the transfer for the cleaner's claim writes
  logic data_clk;

  tcc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_data <= '0;
    end else begin
      cand_data <= out_data;
    end
  end

endmodule

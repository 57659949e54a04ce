// ==========================================================================
// tcc_cleaner.sv: claimed-hit check, candidate and claimed SRAMs
// ==========================================================================
module tcc_cleaner (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // Start-up clear of both claimed-hit SRAMs
  output logic          clear_done,

  // Chain records from the extractor
  input  logic          rec_valid,
  output logic          rec_ready,
  input  logic          rec_parity,
  input  logic [6:0]    rec_index,
  input  logic [127:0]  rec_data,

  // Ranked keys from the sorter
  input  logic          pop_valid,
  output logic          pop_ready,
  input  logic [6:0]    pop_record,
  input  logic          pop_end,
  input  logic          pop_parity,

  // Candidates to the output buffer
  output logic          out_valid,
  input  logic          out_ready,
  output logic          out_last,
  output logic [127:0]  out_data,

  // Status
  output logic          inc_candidates,
  output logic          inc_rejected
);

endmodule

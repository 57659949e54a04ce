// ==========================================================================
// tcc_sorter.sv: insertion sorter of 128 chain keys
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

endmodule

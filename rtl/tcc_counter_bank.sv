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
  output logic [1:0]   rd_pred,
  output logic         rd_used,

  // Own read port for the lane's current cell
  input  logic [6:0]   own_slot,
  output logic [2:0]   own_count,
  output logic         own_raised,

  // Rise write from the lane evaluator
  input  logic         rise_valid,
  input  logic [6:0]   rise_slot,
  input  logic [1:0]   rise_pred,

  // Used flag from the extractor
  input  logic         use_valid,
  input  logic [6:0]   use_slot,

  // Extraction top search
  input  logic [2:0]   top_value,
  output logic [127:0] top_mask
);

endmodule

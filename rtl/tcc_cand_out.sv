// ==========================================================================
// tcc_cand_out.sv: east skid buffer of the candidate stream
// ==========================================================================
module tcc_cand_out (
  input  logic          clk,
  input  logic          rst_n,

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

endmodule

// ==========================================================================
// tcc_chi2.sv: weighted kink score, two-stage multipliers
// ==========================================================================
module tcc_chi2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Pair of consecutive cells, outer first
  input  logic         pair_valid,
  input  logic         pair_first,
  input  logic [7:0]   pair_weight,
  input  logic [9:0]   outer_a,
  input  logic [9:0]   outer_b,
  input  logic [9:0]   inner_a,
  input  logic [9:0]   inner_b,

  // Running sum, valid a fixed number of cycles after each pair
  output logic         sum_valid,
  output logic [14:0]  sum
);

endmodule

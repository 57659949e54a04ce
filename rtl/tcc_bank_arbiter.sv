// ==========================================================================
// tcc_bank_arbiter.sv: one grant per bank and cycle
// ==========================================================================
module tcc_bank_arbiter #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] request,
  output logic [LANES-1:0] grant
);

endmodule

// ==========================================================================
// tcc_bank_arbiter.sv: one grant per bank and cycle
// ==========================================================================
module tcc_bank_arbiter #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] request,
  output logic [LANES-1:0] grant
);

  // Lowest requesting lane wins. Clock and reset are unused in revision A.
  assign grant = request & (~request + 1'b1);

endmodule

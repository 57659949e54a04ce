// ==========================================================================
// tcc_apb.sv: APB registers, status snapshot and configuration copy
// ==========================================================================
module tcc_apb #(
  parameter int LANES = 4,
  parameter int LW    = 2
) (
  // APB domain
  input  logic          pclk,
  input  logic          prst_n,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [11:0]   paddr,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  // Core domain
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          core_running,
  input  logic          cfg_req,
  output logic          cfg_done,
  output logic [127:0]  weights,

  // Status increments, core domain
  input  logic          inc_windows,
  input  logic          inc_dropped,
  input  logic          inc_chains,
  input  logic          inc_blocked,
  input  logic          inc_overflow,
  input  logic          inc_candidates,
  input  logic          inc_rejected,
  input  logic [LW:0]   conflicts,
  input  logic          iter_valid,
  input  logic [2:0]    iterations
);

endmodule

// ==========================================================================
// tcc_cell_in.sv: west skid buffer and window framing
// ==========================================================================
module tcc_cell_in #(
  parameter int LANES = 4,
  parameter int CW    = 9
) (
  input  logic          clk,
  input  logic          rst_n,

  // West port
  input  logic          cell_valid,
  output logic          cell_ready,
  input  logic          cell_first,
  input  logic          cell_last,
  input  logic [95:0]   cell_data,

  // Core state
  input  logic          core_running,
  input  logic          core_free,

  // Numbered cells to the loader
  output logic          in_valid,
  input  logic          in_ready,
  output logic          in_last,
  output logic          in_keep,
  output logic [CW-1:0] in_number,
  output logic [95:0]   in_data,

  // Status
  output logic          inc_dropped
);

endmodule

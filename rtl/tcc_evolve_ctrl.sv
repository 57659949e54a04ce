// ==========================================================================
// tcc_evolve_ctrl.sv: window sequencing, iterations and convergence
// ==========================================================================
module tcc_evolve_ctrl #(
  parameter int LANES = 4,
  parameter int CW    = 9,
  parameter int LW    = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Start-up
  input  logic                   clear_done,
  output logic                   core_running,
  output logic                   core_free,

  // Window from the loader
  input  logic                   win_valid,
  input  logic [CW:0]            win_cells,
  input  logic                   win_half,

  // Configuration copy
  output logic                   cfg_req,
  input  logic                   cfg_done,

  // Lanes
  output logic                   core_half,
  output logic                   iter_start,
  output logic [LANES-1:0][7:0]  lane_cells,
  input  logic [LANES-1:0]       lane_done,

  // Counter core
  output logic                   clear_all,
  output logic                   clear_raised,
  input  logic                   core_busy,
  input  logic                   rise_seen,

  // Extractor
  input  logic                   sorter_empty,
  output logic                   ex_start,
  output logic                   ex_parity,
  input  logic                   ex_done,

  // Status
  output logic                   iter_valid,
  output logic [2:0]             iterations
);

endmodule

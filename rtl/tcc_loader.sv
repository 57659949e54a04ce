// ==========================================================================
// tcc_loader.sv: deals cells to lanes and writes lane SRAMs
// ==========================================================================
module tcc_loader #(
  parameter int LANES = 4,
  parameter int CW    = 9,
  parameter int LW    = 2,
  parameter int LINKW = 40
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Numbered cells from the input
  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic                         in_last,
  input  logic                         in_keep,
  input  logic [CW-1:0]                in_number,
  input  logic [95:0]                  in_data,

  // Lane SRAM writes
  output logic [LANES-1:0]             wr_valid,
  input  logic [LANES-1:0]             wr_ready,
  output logic [LANES-1:0]             wr_half,
  output logic [LANES-1:0][6:0]        wr_slot,
  output logic [LANES-1:0][47:0]       wr_cell,
  output logic [LANES-1:0][LINKW-1:0]  wr_link,

  // Window hand-over to evolution control
  output logic                         win_valid,
  output logic [CW:0]                  win_cells,
  output logic                         win_half
);

endmodule

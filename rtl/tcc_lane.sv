// ==========================================================================
// tcc_lane.sv: lane sequencer with its link and cell-list SRAMs
// ==========================================================================
module tcc_lane #(
  parameter int LANES = 4,
  parameter int LW    = 2,
  parameter int LINKW = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Loader writes, lowest priority
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic             wr_half,
  input  logic [6:0]       wr_slot,
  input  logic [47:0]      wr_cell,
  input  logic [LINKW-1:0] wr_link,

  // Iteration control
  input  logic             core_half,
  input  logic             iter_start,
  input  logic [7:0]       lane_cells,
  output logic             lane_done,

  // Counter requests to the core
  output logic             rq_valid,
  output logic [LW-1:0]    rq_bank,
  output logic [6:0]       rq_slot,
  output logic [6:0]       rq_own,
  output logic [1:0]       rq_index,
  output logic             rq_first,
  output logic             rq_final,
  input  logic             rq_grant,

  // Extraction reads, highest priority, data three cycles later
  input  logic             xr_valid,
  input  logic [6:0]       xr_slot,
  output logic             xr_rvalid,
  output logic [47:0]      xr_cell,
  output logic [LINKW-1:0] xr_link
);

endmodule

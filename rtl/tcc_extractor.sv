// ==========================================================================
// tcc_extractor.sv: chain tops, parallel walks and chain records
// ==========================================================================
module tcc_extractor #(
  parameter int LANES = 4,
  parameter int LW    = 2,
  parameter int LINKW = 40
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // Control
  input  logic                         ex_start,
  input  logic                         ex_parity,
  output logic                         ex_done,
  output logic                         ex_mode,
  input  logic [127:0]                 weights,

  // Counter banks
  output logic [2:0]                   ex_value,
  input  logic [LANES-1:0][127:0]      ex_tops,
  output logic [LANES-1:0][6:0]        ex_rd_slot,
  input  logic [LANES-1:0][2:0]        ex_rd_count,
  input  logic [LANES-1:0][1:0]        ex_rd_pred,
  input  logic [LANES-1:0]             ex_rd_used,
  output logic [LANES-1:0]             ex_use_valid,
  output logic [LANES-1:0][6:0]        ex_use_slot,

  // Lane SRAM reads
  output logic [LANES-1:0]             xr_valid,
  output logic [LANES-1:0][6:0]        xr_slot,
  input  logic [LANES-1:0]             xr_rvalid,
  input  logic [LANES-1:0][47:0]       xr_cell,
  input  logic [LANES-1:0][LINKW-1:0]  xr_link,

  // Chain records to the candidate SRAM
  output logic                         rec_valid,
  input  logic                         rec_ready,
  output logic                         rec_parity,
  output logic [6:0]                   rec_index,
  output logic [127:0]                 rec_data,

  // Keys to the sorter
  output logic                         key_valid,
  output logic [3:0]                   key_length,
  output logic [14:0]                  key_chi2,
  output logic [6:0]                   key_record,
  output logic                         key_close,
  output logic                         key_parity,

  // Status
  output logic                         inc_chains,
  output logic                         inc_blocked,
  output logic                         inc_overflow
);

endmodule

// ==========================================================================
// tcc_counter_core.sv: counter banks, crossbar, arbiters and evaluators
// ==========================================================================
module tcc_counter_core #(
  parameter int LANES = 4,
  parameter int LW    = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // Lane requests
  input  logic [LANES-1:0]            rq_valid,
  input  logic [LANES-1:0][LW-1:0]    rq_bank,
  input  logic [LANES-1:0][6:0]       rq_slot,
  input  logic [LANES-1:0][6:0]       rq_own,
  input  logic [LANES-1:0][1:0]       rq_index,
  input  logic [LANES-1:0]            rq_first,
  input  logic [LANES-1:0]            rq_final,
  output logic [LANES-1:0]            rq_grant,

  // Evolution control
  input  logic                        clear_all,
  input  logic                        clear_raised,
  output logic                        busy,
  output logic                        rise_seen,
  output logic [LW:0]                 conflicts,

  // Extractor access
  input  logic                        ex_mode,
  input  logic [2:0]                  ex_value,
  output logic [LANES-1:0][127:0]     ex_tops,
  input  logic [LANES-1:0][6:0]       ex_rd_slot,
  output logic [LANES-1:0][2:0]       ex_rd_count,
  output logic [LANES-1:0][1:0]       ex_rd_pred,
  output logic [LANES-1:0]            ex_rd_used,
  input  logic [LANES-1:0]            ex_use_valid,
  input  logic [LANES-1:0][6:0]       ex_use_slot
);

endmodule

// ==========================================================================
// tcc_reset_sync.sv: reset synchronizer with test-mode bypass
// ==========================================================================
module tcc_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Both edges of the reset are taken through the two stages, so that the
  // internal reset never changes a port between clock edges. The stages
  // have no reset of their own and stay off the scan chains.
  always_ff @(posedge clk) begin
    stage1 <= rst_port_n;
    stage2 <= stage1;
  end

  // Shift must never assert a reset, so test mode takes the port directly
  assign rst_n = test_mode ? rst_port_n : stage2;

endmodule

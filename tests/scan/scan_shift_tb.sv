// ==========================================================================
// scan_shift_tb.sv: shift test of every scan chain on the netlist
// ==========================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int DEPTH  = 1 << 16;

  // ------------------------------------------------------------------------
  // Design in shift mode
  // ------------------------------------------------------------------------
  logic              clk     = 1'b0;
  logic              pclk    = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic              scan_en = 1'b1;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks shift at 25 MHz
  always #20 begin
    clk  = ~clk;
    pclk = ~pclk;
  end

  tcc dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .cell_valid (1'b0),
    .cell_ready (),
    .cell_first (1'b0),
    .cell_last  (1'b0),
    .cell_data  (96'd0),
    .cand_valid (),
    .cand_ready (1'b0),
    .cand_last  (),
    .cand_data  (),
    .pclk       (pclk),
    .presetn    (1'b1),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'd0),
    .pwdata     (32'd0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------------
  // Chains from the netlist trace
  // ------------------------------------------------------------------------
  int          length     [CHAINS];
  int          inverted   [CHAINS];
  int          phase;
  bit          sent       [CHAINS][DEPTH];
  logic [31:0] state      [CHAINS];
  int          checked    [CHAINS];
  int          mismatches [CHAINS];
  int          first_bad  [CHAINS];

  initial begin
    int total;
    bit value;

    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]))
        $fatal(1, "no length for chain %0d", i);
      if (!$value$plusargs($sformatf("inverted%0d=%%d", i), inverted[i]))
        inverted[i] = 0;
      state[i]      = 32'h9e37_79b9 * (i + 1);
      checked[i]    = 0;
      mismatches[i] = 0;
      first_bad[i]  = -1;
    end
    if (!$value$plusargs("phase=%d", phase))
      $fatal(1, "no phase length");
    total = 3 * phase;
    if (total > DEPTH)
      $fatal(1, "%0d shift cycles exceed the history of %0d", total, DEPTH);

    // A random pattern, then all zeros, then all ones, in one shift. The
    // ones come out intact only if no flop was reset during the shift.
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        state[i] ^= state[i] << 13;
        state[i] ^= state[i] >> 17;
        state[i] ^= state[i] << 5;
        if (cycle < phase)
          value = state[i][0];
        else
          value = (cycle >= 2 * phase);
        sent[i][cycle] = value;
        scan_in[i]     = value;
      end

      @(negedge clk);

      for (int i = 0; i < CHAINS; i++) begin
        if (cycle + 1 >= length[i]) begin
          checked[i]++;
          if (scan_out[i] != (sent[i][cycle + 1 - length[i]] ^ inverted[i][0])) begin
            mismatches[i]++;
            if (first_bad[i] < 0)
              first_bad[i] = cycle;
          end
        end
      end
    end

    for (int i = 0; i < CHAINS; i++)
      $display("chain %0d length %0d cycles %0d checked %0d mismatches %0d first %0d",
               i, length[i], total, checked[i], mismatches[i], first_bad[i]);
    $finish;
  end

endmodule

// ==========================================================================
// SRAM enables in shift
// ==========================================================================
// Bound into every macro. The enables are sampled at each falling edge of
// the macro clock while scan_en is 1, where the wrapper registers that
// drive them have settled, and every value but 0 counts as active.
module scan_sram_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  int cycles = 0;
  int men    = 0;
  int wen    = 0;
  int ren    = 0;
  int first  = -1;

  always @(negedge A_CLK)
    if (scan_shift_tb.scan_en) begin
      if (A_MEN !== 1'b0 || A_WEN !== 1'b0 || A_REN !== 1'b0) begin
        men += A_MEN !== 1'b0;
        wen += A_WEN !== 1'b0;
        ren += A_REN !== 1'b0;
        if (first < 0)
          first = cycles;
      end
      cycles++;
    end

  final
    $display("sram %m cycles %0d men %0d wen %0d ren %0d first %0d", cycles, men, wen, ren, first);

endmodule

bind RM_IHPSG13_1P_256x48_c2_bm_bist scan_sram_probe u_scan_probe (
  .A_CLK (A_CLK), .A_MEN (A_MEN), .A_WEN (A_WEN), .A_REN (A_REN));
bind RM_IHPSG13_1P_256x16_c2_bm_bist scan_sram_probe u_scan_probe (
  .A_CLK (A_CLK), .A_MEN (A_MEN), .A_WEN (A_WEN), .A_REN (A_REN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist scan_sram_probe u_scan_probe (
  .A_CLK (A_CLK), .A_MEN (A_MEN), .A_WEN (A_WEN), .A_REN (A_REN));
